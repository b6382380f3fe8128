#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-tests of the psprx reference model
# ============================================================================
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psprx_model as model

h = bytes.fromhex


class Group:
    def __init__(self, name: str):
        self.name = name
        self.passed = 0
        self.failures = []

    def check(self, label: str, got, expected) -> None:
        if got == expected:
            self.passed += 1
        else:
            self.failures.append(f"{label}: got {_show(got)}, expected {_show(expected)}")


def _show(value) -> str:
    if isinstance(value, (bytes, bytearray)):
        return value.hex()
    return repr(value)


# ----------------------------------------------------------------------------
# AES
# ----------------------------------------------------------------------------
def test_aes(group: Group) -> None:
    # FIPS 197, Advanced Encryption Standard, section 5.1.1 and Figure 7
    group.check("S-box 00", model.SBOX[0x00], 0x63)
    group.check("S-box 53", model.SBOX[0x53], 0xED)
    group.check("S-box is a permutation", len(set(model.SBOX)), 256)

    # FIPS 197, Appendix B
    group.check("Appendix B",
                model.aes_encrypt(h("2b7e151628aed2a6abf7158809cf4f3c"),
                                  h("3243f6a8885a308d313198a2e0370734")),
                h("3925841d02dc09fbdc118597196a0b32"))

    # FIPS 197, Appendix C.1 (AES-128)
    group.check("Appendix C.1",
                model.aes_encrypt(h("000102030405060708090a0b0c0d0e0f"),
                                  h("00112233445566778899aabbccddeeff")),
                h("69c4e0d86a7b0430d8cdb78070b4c55a"))

    # FIPS 197, Appendix C.3 (AES-256)
    group.check("Appendix C.3",
                model.aes_encrypt(h("000102030405060708090a0b0c0d0e0f"
                                    "101112131415161718191a1b1c1d1e1f"),
                                  h("00112233445566778899aabbccddeeff")),
                h("8ea2b7ca516745bfeafc49904b496089"))


# ----------------------------------------------------------------------------
# CMAC
# ----------------------------------------------------------------------------
# NIST SP 800-38B, Recommendation for Block Cipher Modes of Operation: the
# CMAC Mode for Authentication, Appendix D (messages shared by D.1 and D.3)
CMAC_MESSAGE = h("6bc1bee22e409f96e93d7e117393172a"
                 "ae2d8a571e03ac9c9eb76fac45af8e51"
                 "30c81c46a35ce411e5fbc1191a0a52ef"
                 "f69f2445df4f9b17ad2b417be66c3710")


def _check_cmac(group: Group, key: bytes, subkey_l: str, k1: str, k2: str, tags: dict) -> None:
    group.check("L = AES(K, 0)", model.aes_encrypt(key, bytes(16)), h(subkey_l))
    got_k1, got_k2 = model.cmac_subkeys(key)
    group.check("K1", got_k1, h(k1))
    group.check("K2", got_k2, h(k2))
    for length, tag in tags.items():
        group.check(f"Mlen {8 * length}", model.cmac(key, CMAC_MESSAGE[:length]), h(tag))


def test_cmac_aes128(group: Group) -> None:
    # NIST SP 800-38B, Appendix D.1 (AES-128)
    _check_cmac(group, h("2b7e151628aed2a6abf7158809cf4f3c"),
                "7df76b0c1ab899b33e42f047b91b546f",
                "fbeed618357133667c85e08f7236a8de",
                "f7ddac306ae266ccf90bc11ee46d513b",
                {0:  "bb1d6929e95937287fa37d129b756746",
                 16: "070a16b46b4d4144f79bdd9dd04a287c",
                 40: "dfa66747de9ae63030ca32611497c827",
                 64: "51f0bebf7e3b9d92fc49741779363cfe"})


def test_cmac_aes256(group: Group) -> None:
    # NIST SP 800-38B, Appendix D.3 (AES-256)
    _check_cmac(group, h("603deb1015ca71be2b73aef0857d7781"
                         "1f352c073b6108d72d9810a30914dff4"),
                "e568f68194cf76d6174d4cc04310a854",
                "cad1ed03299eedac2e9a99808621502f",
                "95a3da06533ddb585d3533010c42a0d9",
                {0:  "028962f61b7bf89efc6b551f4667d983",
                 16: "28a7023f452e8f82bd4bf28d8c37c35c",
                 40: "aaf3d8f1de5640c232f5b169b9c911e6",
                 64: "e1992190549f6ed5696a2c056c315410"})


# ----------------------------------------------------------------------------
# GHASH and GCM
# ----------------------------------------------------------------------------
# McGrew and Viega, The Galois/Counter Mode of Operation (GCM), Appendix B
GCM_KEY       = h("feffe9928665731c6d6a8f9467308308")
GCM_IV        = h("cafebabefacedbaddecaf888")
GCM_AAD       = h("feedfacedeadbeeffeedfacedeadbeefabaddad2")
GCM_PLAIN     = h("d9313225f88406e5a55909c5aff5269a"
                  "86a7a9531534f7da2e4c303d8a318a72"
                  "1c3c0c95956809532fcf0e2449a6b525"
                  "b16aedf5aa0de657ba637b391aafd255")
GCM_CIPHER_3  = h("42831ec2217774244b7221b784d0d49c"
                  "e3aa212f2c02a4e035c17e2329aca12e"
                  "21d514b25466931c7d8f6a5aac84aa05"
                  "1ba30b396a0aac973d58e091473f5985")
GCM_CIPHER_15 = h("522dc1f099567d07f47f37a32a84427d"
                  "643a8cdcbfe5c0c97598a2bd2555d1aa"
                  "8cb08e48590dbb3da7b08b1056828838"
                  "c5f61e6393ba7a0abcc9f662898015ad")


def _check_gcm(group: Group, name: str, key: bytes, iv: bytes, aad: bytes,
               plaintext: bytes, ciphertext: bytes, tag: str) -> None:
    got_ciphertext, got_tag = model.gcm_encrypt(key, iv, aad, plaintext)
    group.check(f"{name} C", got_ciphertext, ciphertext)
    group.check(f"{name} T", got_tag, h(tag))
    group.check(f"{name} decrypt", model.gcm_decrypt(key, iv, aad, ciphertext, h(tag)), plaintext)

    # any changed bit must fail the tag
    bad_tag = bytes([h(tag)[0] ^ 0x01]) + h(tag)[1:]
    group.check(f"{name} bad tag", model.gcm_decrypt(key, iv, aad, ciphertext, bad_tag), None)
    if ciphertext:
        bad_ciphertext = ciphertext[:-1] + bytes([ciphertext[-1] ^ 0x80])
        group.check(f"{name} bad C", model.gcm_decrypt(key, iv, aad, bad_ciphertext, h(tag)), None)
    if aad:
        bad_aad = bytes([aad[0] ^ 0x40]) + aad[1:]
        group.check(f"{name} bad A", model.gcm_decrypt(key, iv, bad_aad, ciphertext, h(tag)), None)


def test_gcm(group: Group) -> None:
    zero_key = bytes(16)
    zero_iv = bytes(12)

    # test cases 1 and 2
    group.check("case 1 H", model.aes_encrypt(zero_key, bytes(16)), h("66e94bd4ef8a2c3b884cfa59ca342b2e"))
    _check_gcm(group, "case 1", zero_key, zero_iv, b"", b"", b"", "58e2fccefa7e3061367f1d57a4e7455a")
    _check_gcm(group, "case 2", zero_key, zero_iv, b"", bytes(16),
               h("0388dace60b6a392f328c2b971b2fe78"), "ab6e47d42cec13bdf53a67b21257bddf")
    group.check("case 2 GHASH",
                model.ghash(h("66e94bd4ef8a2c3b884cfa59ca342b2e"), b"", h("0388dace60b6a392f328c2b971b2fe78")),
                h("f38cbb1ad69223dcc3457ae5b6b0f885"))

    # test cases 3 and 4
    group.check("case 3 H", model.aes_encrypt(GCM_KEY, bytes(16)), h("b83b533708bf535d0aa6e52980d53b78"))
    _check_gcm(group, "case 3", GCM_KEY, GCM_IV, b"", GCM_PLAIN, GCM_CIPHER_3,
               "4d5c2af327cd64a62cf35abd2ba6fab4")
    _check_gcm(group, "case 4", GCM_KEY, GCM_IV, GCM_AAD, GCM_PLAIN[:60], GCM_CIPHER_3[:60],
               "5bc94fbc3221a5db94fae95ae7121a47")

    # test cases 13 to 16 (AES-256)
    _check_gcm(group, "case 13", bytes(32), zero_iv, b"", b"", b"", "530f8afbc74536b9a963b4f1c4cb738b")
    _check_gcm(group, "case 14", bytes(32), zero_iv, b"", bytes(16),
               h("cea7403d4d606b6e074ec5d3baf39d18"), "d0d1c8a799996bf0265b98b5d48ab919")
    _check_gcm(group, "case 15", GCM_KEY * 2, GCM_IV, b"", GCM_PLAIN, GCM_CIPHER_15,
               "b094dac5d93471bdec1a502270e3cc6c")
    _check_gcm(group, "case 16", GCM_KEY * 2, GCM_IV, GCM_AAD, GCM_PLAIN[:60], GCM_CIPHER_15[:60],
               "76fc6ece0f4e1768cddf8853bb2d551b")


def _multiply_bitwise(x: bytes, y: bytes) -> bytes:
    # NIST SP 800-38D, section 6.3, Algorithm 1, with bit 0 the leftmost bit
    r = 0xE1 << 120
    x_value = int.from_bytes(x, "big")
    v = int.from_bytes(y, "big")
    z = 0
    for i in range(128):
        if x_value >> (127 - i) & 1:
            z ^= v
        v = (v >> 1) ^ r if v & 1 else v >> 1
    return z.to_bytes(16, "big")


def test_field(group: Group) -> None:
    rng = random.Random(0x5A17)
    one = h("80000000000000000000000000000000")
    x = bytes(rng.getrandbits(8) for _ in range(16))
    group.check("x * 1", model.gf_multiply(x, one), x)
    group.check("1 * x", model.gf_multiply(one, x), x)

    mismatches = 0
    for _ in range(200):
        a = bytes(rng.getrandbits(8) for _ in range(16))
        b = bytes(rng.getrandbits(8) for _ in range(16))
        if model.gf_multiply(a, b) != _multiply_bitwise(a, b):
            mismatches += 1
    group.check("table multiply against Algorithm 1, 200 pairs", mismatches, 0)

    # all-ones operands need both reduction folds
    ones = bytes([0xFF] * 16)
    group.check("all ones", model.gf_multiply(ones, ones), _multiply_bitwise(ones, ones))


# ----------------------------------------------------------------------------
# Key derivation
# ----------------------------------------------------------------------------
def test_kdf(group: Group) -> None:
    group.check("KDF block", model.kdf_block(0x9A12BC34), h("00000001507630009a12bc3400000080"))

    # one complete CMAC block, so K = AES-256(MK, M xor K1)
    rng = random.Random(0x1DF)
    for spi in (0x00000001, 0x7FFFFFFF, 0x80000000, 0xDEADBEEF):
        mk = bytes(rng.getrandbits(8) for _ in range(32))
        k1, _ = model.cmac_subkeys(mk)
        shortcut = model.aes_encrypt(mk, bytes(a ^ b for a, b in zip(model.kdf_block(spi), k1)))
        group.check(f"K via K1, SPI {spi:08x}", model.psp_derive_key(mk, spi), shortcut)

    # secrets against GCM of a built packet
    mk = bytes(range(32))
    spi = 0x80000042
    iv = 0x0102030405060708
    key, hash_key, tag_mask = model.packet_secrets(mk, spi, iv)
    group.check("packet key", key, model.psp_derive_key(mk, spi))
    group.check("hash key", hash_key, model.aes_encrypt(key, bytes(16)))
    packet = model.build_data_packet(mk, spi, iv, bytes(8), 3, bytes(4), b"payload bytes", 0x06)
    aad_end = 16 + 4 * 3
    ghash_value = model.ghash(hash_key, packet[:aad_end], packet[aad_end:-16])
    group.check("ICV = GHASH xor mask", packet[-16:], bytes(a ^ b for a, b in zip(ghash_value, tag_mask)))
    group.check("GCM IV = SPI and IV", packet[4:16], h("80000042") + h("0102030405060708"))


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------
def test_beats(group: Group) -> None:
    packet = bytes(range(1, 21))
    beats = model.to_beats(packet, 0x1AB)
    group.check("beat count", len(beats), 2)
    group.check("byte 0 in tdata[7:0]", beats[0][0] & 0xFF, 0x01)
    group.check("byte 15 in tdata[127:120]", beats[0][0] >> 120, 0x10)
    group.check("first beat keep and last", beats[0][1:], (0xFFFF, 0, 0x1AB))
    group.check("last beat keep and last", beats[1][1:], (0x000F, 1, 0x1AB))

    round_trip_errors = 0
    for length in range(1, 70):
        data = bytes((7 * i + length) & 0xFF for i in range(length))
        beats = model.to_beats(data, length)
        if model.from_beats(beats) != (data, length) or not model.keep_is_legal(beats):
            round_trip_errors += 1
    group.check("round trip, lengths 1 to 69", round_trip_errors, 0)

    legal = [k for k in range(0x10000) if model.keep_is_legal([(0, k, 1, 0)])]
    group.check("legal last keeps", legal, [(1 << k) - 1 for k in range(1, 17)])
    group.check("partial keep before last",
                model.keep_is_legal([(0, 0x7FFF, 0, 0), (0, 0x0001, 1, 0)]), False)

    stream = model.to_beats(b"a" * 17, 0) + model.to_beats(b"b" * 3, 0)
    group.check("split on tlast", [len(p) for p in model.split_packets(stream)], [2, 1])


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
MK0     = bytes(range(32))
MK1     = bytes(range(100, 132))
MK2     = bytes(range(200, 232))
VF      = 0x2A
COOKIE  = h("0123456789abcdef")
SPI0    = 0x00001234
SPI1    = 0x80005678
IV      = 0x1122334455667788
NH      = 0x11
CONFIG  = model.TUSER_CONFIG


def _engine() -> model.Engine:
    engine = model.Engine()
    engine.process(model.build_cfg_master_key(0, MK0), CONFIG)
    engine.process(model.build_cfg_master_key(1, MK1), CONFIG)
    engine.process(model.build_cfg_cookie(VF, COOKIE), CONFIG)
    return engine


def _packet(plaintext: bytes = b"0123456789abcdefghij", co: int = 2, mk: bytes = MK0,
            spi: int = SPI0, vc: bytes = COOKIE, flags: int = model.DEFAULT_FLAGS) -> bytes:
    clear = bytes((0xC0 + i) & 0xFF for i in range(4 * co - 8))
    return model.build_data_packet(mk, spi, IV, vc, co, clear, plaintext, NH, flags=flags)


def _flip(packet: bytes, index: int, mask: int) -> bytes:
    return packet[:index] + bytes([packet[index] ^ mask]) + packet[index + 1:]


def _set_byte(packet: bytes, index: int, value: int) -> bytes:
    return packet[:index] + bytes([value]) + packet[index + 1:]


def test_engine_pass(group: Group) -> None:
    engine = _engine()
    plaintext = bytes(range(48))

    # one packet through, then clear bytes with CO = 7
    packet = _packet(plaintext)
    group.check("ciphertext differs from plaintext", packet[24:-16] != plaintext, True)
    group.check("egress", engine.process(packet, VF), [(plaintext, (NH << 9) | VF)])
    packet = _packet(plaintext, co=7)
    clear = packet[24:44]
    group.check("egress with CO 7", engine.process(packet, VF), [(clear + plaintext, (NH << 9) | VF)])
    group.check("no drop counted", engine.counters, [0, 0, 0, 0])

    # epoch 1 key
    group.check("epoch 1", engine.process(_packet(b"x", mk=MK1, spi=SPI1), VF), [(b"x", (NH << 9) | VF)])

    # size limits
    group.check("L 41 legal", engine.process(_packet(b"z"), VF), [(b"z", (NH << 9) | VF)])
    packet = _packet(b"")
    group.check("L 40 built", len(packet), 40)
    group.check("L 40 malformed", (engine.process(packet, VF), engine.last_drop), ([], model.DROP_MALFORMED))
    packet = _packet(b"", co=3)
    group.check("L 32+4CO legal", engine.process(packet, VF), [(packet[24:28], (NH << 9) | VF)])
    packet = _packet(bytes(4056))
    group.check("L 4096 legal", (len(packet), engine.process(packet, VF)), (4096, [(bytes(4056), (NH << 9) | VF)]))

    # egress length is L - 40 for every crypt offset
    length_errors = 0
    for co in range(2, 64):
        for size in (0, 1, 15, 16, 17):
            packet = _packet(bytes(size), co=co)
            egress = engine.process(packet, VF)
            if len(packet) != 40 and (len(egress) != 1 or len(egress[0][0]) != len(packet) - 40):
                length_errors += 1
    group.check("egress length L - 40, CO 2 to 63", length_errors, 0)

    # a beat list of several packets
    first = _packet(b"first")
    second = _packet(b"second packet", co=4)
    beats = model.to_beats(first, VF) + model.to_beats(second, VF)
    expected = engine.process(first, VF) + engine.process(second, VF)
    group.check("process_beats, two packets", engine.process_beats(beats), expected)
    group.check("natural tkeep_last", engine.process(first, VF, tkeep_last=(1 << (len(first) % 16)) - 1),
                engine.process(first, VF))


def test_engine_drops(group: Group) -> None:
    # one packet for each reason
    engine = model.Engine()
    engine.process(_packet(flags=0x01), VF)
    group.check("malformed", engine.counters, [1, 0, 0, 0])
    engine.process(_packet(), VF)
    group.check("key not loaded", engine.counters, [1, 1, 0, 0])
    engine.process(model.build_cfg_master_key(0, MK0), CONFIG)
    engine.process(_flip(_packet(), -1, 0x01), VF)
    group.check("tag", engine.counters, [1, 1, 1, 0])
    engine.process(_packet(), VF)
    group.check("cookie unwritten", engine.counters, [1, 1, 1, 1])
    engine.process(model.build_cfg_cookie(VF, COOKIE), CONFIG)
    engine.process(_packet(vc=h("0123456789abcdee")), VF)
    group.check("cookie unequal", engine.counters, [1, 1, 1, 2])

    # one changed ICV bit in each position
    engine = _engine()
    packet = _packet()
    tag_drops = 0
    for bit in range(128):
        if engine.process(_flip(packet, len(packet) - 16 + bit // 8, 1 << (bit % 8)), VF) == []:
            tag_drops += engine.last_drop == model.DROP_TAG
    group.check("every ICV bit drops as tag", (tag_drops, engine.counters), (128, [0, 0, 128, 0]))
    group.check("unchanged packet still passes", len(engine.process(packet, VF)), 1)

    # priority when several reasons hold
    engine = model.Engine()
    engine.process(_set_byte(_packet(), 2, 1), VF)
    group.check("malformed before key", engine.counters, [1, 0, 0, 0])
    engine.process(_flip(_packet(vc=bytes(8)), -1, 0x80), VF)
    group.check("key before tag", engine.counters, [1, 1, 0, 0])
    engine = _engine()
    engine.process(_flip(_packet(vc=bytes(8)), 30, 0x04), VF)
    group.check("tag before cookie", engine.counters, [0, 0, 1, 0])
    engine.process(_packet(), VF ^ 1)
    group.check("other VF unwritten", engine.counters, [0, 0, 1, 1])
    engine.process(_packet(vc=bytes(8)), VF ^ 1)
    group.check("unwritten entry, zero VC", (engine.last_drop, engine.counters), (model.DROP_COOKIE, [0, 0, 1, 2]))

    # each malformed rule
    long_packet = _packet(bytes(4057))
    cases = {
        "V flag 0":         (_packet(flags=0x01), {}),
        "version 1":        (_packet(flags=0x07), {}),
        "version 15":       (_packet(flags=0x3F), {}),
        "CO 1":             (_set_byte(_packet(), 2, 1), {}),
        "CO 0":             (_set_byte(_packet(), 2, 0), {}),
        "L below 32+4CO":   (_set_byte(_packet(bytes(20)), 2, 8), {}),
        "L 40":             (_packet(b""), {}),
        "L 4097":           (long_packet, {}),
        "bad keep":         (_packet(), {"bad_keep": True}),
        "hole in last":     (_packet(b"abc"), {"tkeep_last": 0x07FD}),
        "last keep 0":      (_packet(b"abc"), {"tkeep_last": 0x0000}),
    }
    for name, (packet, options) in cases.items():
        engine = _engine()
        egress = engine.process(packet, VF, **options)
        group.check(name, (egress, engine.counters), ([], [1, 0, 0, 0]))
    group.check("L 4097 built", len(long_packet), 4097)

    # flag bits that must not matter
    engine = _engine()
    group.check("S, D and bit 0 ignored", len(engine.process(_packet(flags=0xC2), VF)), 1)

    # partial beat before the last, given as beats
    engine = _engine()
    beats = model.to_beats(_packet(), VF)
    beats[1] = (beats[1][0], 0xFFF0, 0, beats[1][3])
    group.check("partial middle beat", (engine.process_beats(beats), engine.counters), ([], [1, 0, 0, 0]))


def test_engine_config(group: Group) -> None:
    engine = _engine()

    # counter read
    engine.counters = [1, 2, 3, 0x89ABCDEF]
    expected = [(h("00000001000000020000000389abcdef"), 0x100 | 0x5A)]
    group.check("counter read", engine.process(model.build_cfg_counter_read(), CONFIG | 0x5A), expected)
    group.check("read again", engine.process(model.build_cfg_counter_read(), CONFIG | 0x5A), expected)

    # saturation
    engine = _engine()
    engine.counters[model.DROP_TAG] = 0xFFFFFFFE
    bad = _flip(_packet(), -3, 0x10)
    engine.process(bad, VF)
    group.check("counter reaches limit", engine.counters[model.DROP_TAG], 0xFFFFFFFF)
    engine.process(bad, VF)
    group.check("counter saturates", engine.counters, [0, 0, 0xFFFFFFFF, 0])
    group.check("saturated read",
                engine.process(model.build_cfg_counter_read(), CONFIG)[0][0],
                h("0000000000000000ffffffff00000000"))

    # cookie rewritten with fewer bits set
    engine = _engine()
    engine.process(model.build_cfg_cookie(VF, h("0000000000000003")), CONFIG)
    engine.process(model.build_cfg_cookie(VF, h("0000000000000001")), CONFIG)
    group.check("new cookie passes", len(engine.process(_packet(vc=h("0000000000000001")), VF)), 1)
    group.check("merged cookie drops", engine.process(_packet(vc=h("0000000000000003")), VF), [])
    group.check("old cookie drops", engine.process(_packet(vc=COOKIE), VF), [])
    group.check("cookie counts", engine.counters, [0, 0, 0, 2])

    # cookie entry comes from byte 1, not tuser
    engine = _engine()
    engine.process(model.build_cfg_cookie(0x77, COOKIE), CONFIG | 0x01)
    group.check("cookie VF from byte 1", (len(engine.process(_packet(), 0x77)), engine.cookie_valid[0x01]), (1, False))

    # key rotation of epoch 0
    engine = _engine()
    old = _packet(b"old key")
    engine.process(model.build_cfg_master_key(0, MK2), CONFIG)
    group.check("old key drops as tag", (engine.process(old, VF), engine.last_drop), ([], model.DROP_TAG))
    group.check("new key passes", len(engine.process(_packet(b"new key", mk=MK2), VF)), 1)
    group.check("epoch 1 unchanged", len(engine.process(_packet(b"e1", mk=MK1, spi=SPI1), VF)), 1)

    # malformed configuration packets apply nothing
    cases = {
        "opcode 0":          bytes(16),
        "opcode 4":          bytes([4]) + bytes(15),
        "key write 47":      model.build_cfg_master_key(0, MK2)[:47],
        "key write 64":      model.build_cfg_master_key(0, MK2) + bytes(16),
        "cookie write 15":   model.build_cfg_cookie(VF, bytes(8))[:15],
        "cookie write 32":   model.build_cfg_cookie(VF, bytes(8)) + bytes(16),
        "counter read 17":   model.build_cfg_counter_read() + bytes(1),
        "counter read 1":    bytes([3]),
    }
    for name, packet in cases.items():
        engine = _engine()
        egress = engine.process(packet, CONFIG)
        passes = len(engine.process(_packet(), VF))
        group.check(name, (egress, engine.counters, passes), ([], [1, 0, 0, 0], 1))
    engine = _engine()
    egress = engine.process(model.build_cfg_counter_read(), CONFIG, bad_keep=True)
    group.check("counter read, bad keep", (egress, engine.counters), ([], [1, 0, 0, 0]))
    engine = model.Engine()
    engine.process(model.build_cfg_master_key(1, MK1), CONFIG, bad_keep=True)
    group.check("key write, bad keep", (engine.key_loaded, engine.counters), ([False, False], [1, 0, 0, 0]))

    # illegal tkeep with the exact byte count
    engine = _engine()
    read = model.build_cfg_counter_read()
    beats = [(int.from_bytes(read[:8], "little"), 0x00FF, 0, CONFIG),
             (int.from_bytes(read[8:], "little"), 0x00FF, 1, CONFIG)]
    group.check("counter read in two half beats", (engine.process_beats(beats), engine.counters), ([], [1, 0, 0, 0]))
    engine = model.Engine()
    write = model.build_cfg_master_key(0, MK0)
    pieces = ((0, 0xFFFF, 0), (16, 0x00FF, 0), (24, 0xFFFF, 0), (40, 0x00FF, 1))
    beats = [(int.from_bytes(write[offset:offset + 16], "little"), tkeep, tlast, CONFIG)
             for offset, tkeep, tlast in pieces]
    group.check("key write in four beats", (model.from_beats(beats)[0], engine.process_beats(beats), engine.key_loaded),
                (write, [], [False, False]))

    # later beats' tuser is ignored
    engine = model.Engine()
    beats = model.to_beats(model.build_cfg_master_key(0, MK0), CONFIG)
    beats[1:] = [beat[:3] + (VF,) for beat in beats[1:]]
    engine.process_beats(beats)
    engine.process(model.build_cfg_cookie(VF, COOKIE), CONFIG)
    beats = model.to_beats(_packet(), VF)
    beats[1:] = [beat[:3] + (CONFIG | 0x33,) for beat in beats[1:]]
    group.check("tuser of first beat decides", (engine.key_loaded[0], len(engine.process_beats(beats))), (True, 1))

    # reset
    engine = _engine()
    engine.process(_flip(_packet(), -1, 1), VF)
    engine.reset()
    group.check("counters after reset", engine.process(model.build_cfg_counter_read(), CONFIG)[0][0], bytes(16))
    engine.process(_packet(), VF)
    group.check("keys unwritten after reset", engine.last_drop, model.DROP_KEY)
    engine.process(model.build_cfg_master_key(0, MK0), CONFIG)
    engine.process(_packet(), VF)
    group.check("cookies unwritten after reset", engine.last_drop, model.DROP_COOKIE)
    engine.process(_packet(vc=bytes(8)), VF)
    group.check("zero VC after reset", engine.last_drop, model.DROP_COOKIE)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
GROUPS = [
    ("aes",           test_aes),
    ("cmac_aes128",   test_cmac_aes128),
    ("cmac_aes256",   test_cmac_aes256),
    ("gcm",           test_gcm),
    ("field",         test_field),
    ("kdf",           test_kdf),
    ("beats",         test_beats),
    ("engine_pass",   test_engine_pass),
    ("engine_drops",  test_engine_drops),
    ("engine_config", test_engine_config),
]


def main() -> int:
    passed = 0
    failed = 0
    for name, function in GROUPS:
        group = Group(name)
        try:
            function(group)
        except Exception:
            group.failures.append("exception:\n" + traceback.format_exc())
        total = group.passed + len(group.failures)
        verdict = "FAIL" if group.failures else "PASS"
        print(f"{verdict}  {name:<14} {group.passed} of {total} checks")
        for failure in group.failures:
            print(f"      {failure}")
        passed += group.passed
        failed += len(group.failures)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
