{
  "top": "psprx",
  "files": [
    "rtl/psprx_pkg.sv",
    "rtl/psprx_reset_sync.sv",
    "rtl/psprx_clock_gate.sv",
    "rtl/psprx_sram_bank.sv",
    "rtl/psprx_sram_cookie.sv",
    "rtl/psprx_shift_queue.sv",
    "rtl/psprx_aes_sbox.sv",
    "rtl/psprx_aes_round.sv",
    "rtl/psprx_aes_key_step.sv",
    "rtl/psprx_key.sv",
    "rtl/psprx_round_unit.sv",
    "rtl/psprx_ghash.sv",
    "rtl/psprx_header.sv",
    "rtl/psprx_config.sv",
    "rtl/psprx_bank_context.sv",
    "rtl/psprx_hash_pass.sv",
    "rtl/psprx_keystream.sv",
    "rtl/psprx_decrypt.sv",
    "rtl/psprx_buffer.sv",
    "rtl/psprx_egress.sv",
    "rtl/psprx.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "psprx_tb",
    "files": ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/psprx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packet_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drops",
      "+test=config",
      "+test=banks",
      "+test=mixed",
      "+test=reset_data",
      "+test=reset_config",
      "+test=short_rate",
      "+test=shared"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psprx_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/psprx_func.sdc"]},
  "goal": {"figure": "payload_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
