# ============================================================================
# psprx_model.py  Reference model of the psprx receive engine
# ============================================================================
import functools

MASK32  = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


def _xor(a: bytes, b: bytes) -> bytes:
    return (int.from_bytes(a, "big") ^ int.from_bytes(b, "big")).to_bytes(len(a), "big")


# ----------------------------------------------------------------------------
# AES (FIPS 197)
# ----------------------------------------------------------------------------
def _xtime(a: int) -> int:
    a <<= 1
    return a ^ 0x11B if a & 0x100 else a


def _build_sbox() -> bytes:
    # inverses from powers of the generator 03
    power = [0] * 255
    log = [0] * 256
    x = 1
    for i in range(255):
        power[i] = x
        log[x] = i
        x ^= _xtime(x)

    sbox = bytearray(256)
    for a in range(256):
        inverse = power[(255 - log[a]) % 255] if a else 0
        s = inverse
        for shift in range(1, 5):
            s ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox[a] = s ^ 0x63
    return bytes(sbox)


SBOX = _build_sbox()


def _rotate_right(word: int, bits: int) -> int:
    return ((word >> bits) | (word << (32 - bits))) & MASK32


# round tables, SubBytes and MixColumns per column byte
_TE0 = [(_xtime(s) << 24) | (s << 16) | (s << 8) | (_xtime(s) ^ s) for s in SBOX]
_TE1 = [_rotate_right(t, 8) for t in _TE0]
_TE2 = [_rotate_right(t, 16) for t in _TE0]
_TE3 = [_rotate_right(t, 24) for t in _TE0]


def _sub_word(word: int) -> int:
    return ((SBOX[word >> 24] << 24) | (SBOX[(word >> 16) & 0xFF] << 16)
            | (SBOX[(word >> 8) & 0xFF] << 8) | SBOX[word & 0xFF])


@functools.lru_cache(maxsize=256)
def _expand_key(key: bytes) -> tuple:
    nk = len(key) // 4
    rounds = nk + 6
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(nk)]
    rcon = 0x01
    for i in range(nk, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % nk == 0:
            temp = _sub_word(((temp << 8) & MASK32) | (temp >> 24)) ^ (rcon << 24)
            rcon = _xtime(rcon)
        elif nk > 6 and i % nk == 4:
            temp = _sub_word(temp)
        words.append(words[i - nk] ^ temp)
    return tuple(words), rounds


def aes_encrypt(key: bytes, block: bytes) -> bytes:
    """AES-128 or AES-256 of one 16-byte block."""
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes")
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    words, rounds = _expand_key(bytes(key))
    te0, te1, te2, te3, sbox = _TE0, _TE1, _TE2, _TE3, SBOX

    # initial AddRoundKey
    s0 = int.from_bytes(block[0:4], "big") ^ words[0]
    s1 = int.from_bytes(block[4:8], "big") ^ words[1]
    s2 = int.from_bytes(block[8:12], "big") ^ words[2]
    s3 = int.from_bytes(block[12:16], "big") ^ words[3]

    # full rounds
    for k in range(4, 4 * rounds, 4):
        k0, k1, k2, k3 = words[k:k + 4]
        s0, s1, s2, s3 = (
            te0[s0 >> 24] ^ te1[(s1 >> 16) & 0xFF] ^ te2[(s2 >> 8) & 0xFF] ^ te3[s3 & 0xFF] ^ k0,
            te0[s1 >> 24] ^ te1[(s2 >> 16) & 0xFF] ^ te2[(s3 >> 8) & 0xFF] ^ te3[s0 & 0xFF] ^ k1,
            te0[s2 >> 24] ^ te1[(s3 >> 16) & 0xFF] ^ te2[(s0 >> 8) & 0xFF] ^ te3[s1 & 0xFF] ^ k2,
            te0[s3 >> 24] ^ te1[(s0 >> 16) & 0xFF] ^ te2[(s1 >> 8) & 0xFF] ^ te3[s2 & 0xFF] ^ k3)

    # final round without MixColumns
    k = 4 * rounds
    out = bytes((
        sbox[s0 >> 24], sbox[(s1 >> 16) & 0xFF], sbox[(s2 >> 8) & 0xFF], sbox[s3 & 0xFF],
        sbox[s1 >> 24], sbox[(s2 >> 16) & 0xFF], sbox[(s3 >> 8) & 0xFF], sbox[s0 & 0xFF],
        sbox[s2 >> 24], sbox[(s3 >> 16) & 0xFF], sbox[(s0 >> 8) & 0xFF], sbox[s1 & 0xFF],
        sbox[s3 >> 24], sbox[(s0 >> 16) & 0xFF], sbox[(s1 >> 8) & 0xFF], sbox[s2 & 0xFF]))
    last_key = (words[k] << 96) | (words[k + 1] << 64) | (words[k + 2] << 32) | words[k + 3]
    return (int.from_bytes(out, "big") ^ last_key).to_bytes(16, "big")


# ----------------------------------------------------------------------------
# CMAC (NIST SP 800-38B) and key derivation (NIST SP 800-108, KDF in Counter Mode)
# ----------------------------------------------------------------------------
def _double(block: bytes) -> bytes:
    value = int.from_bytes(block, "big") << 1
    if value >> 128:
        value = (value & MASK128) ^ 0x87
    return value.to_bytes(16, "big")


def cmac_subkeys(key: bytes) -> tuple:
    """CMAC subkeys (K1, K2)."""
    k1 = _double(aes_encrypt(key, bytes(16)))
    return k1, _double(k1)


def cmac(key: bytes, message: bytes) -> bytes:
    k1, k2 = cmac_subkeys(key)
    count = max(1, -(-len(message) // 16))
    last = message[16 * (count - 1):]
    if len(last) == 16:
        last = _xor(last, k1)
    else:
        last = _xor((last + b"\x80").ljust(16, b"\x00"), k2)

    chain = bytes(16)
    for i in range(count - 1):
        chain = aes_encrypt(key, _xor(chain, message[16 * i:16 * i + 16]))
    return aes_encrypt(key, _xor(chain, last))


def kdf_block(spi: int) -> bytes:
    """Counter-mode KDF input: counter 1, label "Pv0", SPI, length 128."""
    return (bytes.fromhex("00000001") + b"Pv0\x00"
            + (spi & MASK32).to_bytes(4, "big") + bytes.fromhex("00000080"))


def psp_derive_key(mk: bytes, spi: int) -> bytes:
    """Packet AES-128 key from a 32-byte master key and the SPI."""
    if len(mk) != 32:
        raise ValueError("master key must be 32 bytes")
    return cmac(mk, kdf_block(spi))


# ----------------------------------------------------------------------------
# GHASH and GCM (NIST SP 800-38D)
# ----------------------------------------------------------------------------
# Field elements are held as integers with bit k the coefficient of x^k, which
# is the bit-reversed form of the GCM block, so that a carry-less multiply is
# plain shifts and XOR.
_REVERSE_BITS = bytes(int(f"{b:08b}"[::-1], 2) for b in range(256))


def _to_field(block: bytes) -> int:
    return int.from_bytes(block.translate(_REVERSE_BITS), "little")


def _from_field(value: int) -> bytes:
    return value.to_bytes(16, "little").translate(_REVERSE_BITS)


def _reduce(product: int) -> int:
    # x^128 = x^7 + x^2 + x + 1, folded twice
    for _ in range(2):
        high = product >> 128
        product = (product & MASK128) ^ high ^ (high << 1) ^ (high << 2) ^ (high << 7)
    return product


class _HashKey:
    def __init__(self, hash_key: bytes):
        h = _to_field(hash_key)
        table = [0] * 256
        for j in range(1, 256):
            table[j] = (table[j >> 1] << 1) ^ (h if j & 1 else 0)
        self.table = table

    def multiply(self, x: int) -> int:
        product = 0
        shift = 0
        while x:
            product ^= self.table[x & 0xFF] << shift
            x >>= 8
            shift += 8
        return _reduce(product)


def gf_multiply(x: bytes, y: bytes) -> bytes:
    """Product of two GCM field elements given as 16-byte blocks."""
    return _from_field(_HashKey(y).multiply(_to_field(x)))


def _pad16(data: bytes) -> bytes:
    return data + bytes(-len(data) % 16)


def ghash(hash_key: bytes, aad: bytes, ciphertext: bytes) -> bytes:
    """GHASH over AAD, ciphertext and the length block."""
    multiplier = _HashKey(hash_key)
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    data = _pad16(aad) + _pad16(ciphertext) + lengths
    y = 0
    for i in range(0, len(data), 16):
        y = multiplier.multiply(y ^ _to_field(data[i:i + 16]))
    return _from_field(y)


def _counter_block(iv12: bytes, count: int) -> bytes:
    return iv12 + (count & MASK32).to_bytes(4, "big")


def _gctr(key: bytes, iv12: bytes, data: bytes) -> bytes:
    # keystream block i of the payload uses counter i + 1, J0 holds counter 1
    blocks = -(-len(data) // 16)
    stream = b"".join(aes_encrypt(key, _counter_block(iv12, i + 2)) for i in range(blocks))
    return _xor(data, stream[:len(data)])


def _check_iv(iv12: bytes) -> None:
    if len(iv12) != 12:
        raise ValueError("only 96-bit GCM IVs are modelled")


def gcm_encrypt(key: bytes, iv12: bytes, aad: bytes, plaintext: bytes) -> tuple:
    """AES-GCM with a 96-bit IV and a 128-bit tag, returns (ciphertext, tag)."""
    _check_iv(iv12)
    hash_key = aes_encrypt(key, bytes(16))
    ciphertext = _gctr(key, iv12, plaintext)
    tag = _xor(ghash(hash_key, aad, ciphertext), aes_encrypt(key, _counter_block(iv12, 1)))
    return ciphertext, tag


def gcm_decrypt(key: bytes, iv12: bytes, aad: bytes, ciphertext: bytes, tag: bytes):
    """Plaintext, or None when the tag does not match."""
    _check_iv(iv12)
    hash_key = aes_encrypt(key, bytes(16))
    expected = _xor(ghash(hash_key, aad, ciphertext), aes_encrypt(key, _counter_block(iv12, 1)))
    if expected != bytes(tag):
        return None
    return _gctr(key, iv12, ciphertext)


def packet_secrets(mk: bytes, spi: int, iv: int) -> tuple:
    """Packet key, hash key and tag mask, as the key unit derives them."""
    key = psp_derive_key(mk, spi)
    j0 = (spi & MASK32).to_bytes(4, "big") + iv.to_bytes(8, "big") + bytes.fromhex("00000001")
    return key, aes_encrypt(key, bytes(16)), aes_encrypt(key, j0)


# ----------------------------------------------------------------------------
# Packet formats
# ----------------------------------------------------------------------------
HEADER_BYTES       = 16
COOKIE_BYTES       = 8
ICV_BYTES          = 16
MAX_PACKET_BYTES   = 4096
MIN_CRYPT_OFFSET   = 2
DEFAULT_FLAGS      = 0x03

DROP_MALFORMED     = 0
DROP_KEY           = 1
DROP_TAG           = 2
DROP_COOKIE        = 3

OPCODE_MASTER_KEY  = 0x01
OPCODE_COOKIE      = 0x02
OPCODE_COUNTERS    = 0x03

MASTER_KEY_BYTES   = 48
COOKIE_WRITE_BYTES = 16
COUNTER_READ_BYTES = 16

TUSER_CONFIG       = 1 << 8


def build_data_packet(mk: bytes, spi: int, iv: int, vc: bytes, co: int, clear: bytes,
                      plaintext: bytes, nh: int, *, flags: int = DEFAULT_FLAGS) -> bytes:
    """A PSP packet encrypted under the key that mk and spi derive."""
    if not MIN_CRYPT_OFFSET <= co <= 63:
        raise ValueError("crypt offset must be 2 to 63")
    if len(clear) != 4 * co - 8:
        raise ValueError("clear bytes must number 4*co - 8")
    if len(vc) != COOKIE_BYTES:
        raise ValueError("cookie must be 8 bytes")

    # PSP header and cookie
    header = bytes([nh & 0xFF, 2, co, flags & 0xFF])
    header += (spi & MASK32).to_bytes(4, "big") + (iv & ((1 << 64) - 1)).to_bytes(8, "big")
    aad = header + bytes(vc) + bytes(clear)

    # encrypted part
    key = psp_derive_key(mk, spi)
    ciphertext, tag = gcm_encrypt(key, header[4:16], aad, bytes(plaintext))
    return aad + ciphertext + tag


def build_cfg_master_key(epoch: int, mk: bytes) -> bytes:
    if len(mk) != 32:
        raise ValueError("master key must be 32 bytes")
    return bytes([OPCODE_MASTER_KEY, epoch & 1]) + bytes(14) + bytes(mk)


def build_cfg_cookie(vf: int, cookie8: bytes) -> bytes:
    if len(cookie8) != COOKIE_BYTES:
        raise ValueError("cookie must be 8 bytes")
    return bytes([OPCODE_COOKIE, vf & 0xFF]) + bytes(6) + bytes(cookie8)


def build_cfg_counter_read() -> bytes:
    return bytes([OPCODE_COUNTERS]) + bytes(15)


# ----------------------------------------------------------------------------
# AXI4-Stream beats
# ----------------------------------------------------------------------------
# A beat is (tdata, tkeep, tlast, tuser), with byte n of the beat in
# tdata[8n+7:8n] and tkeep bit n marking it.
def to_beats(packet: bytes, tuser: int) -> list:
    if not packet:
        raise ValueError("a packet holds at least one byte")
    beats = []
    for start in range(0, len(packet), 16):
        chunk = packet[start:start + 16]
        last = int(start + 16 >= len(packet))
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last, tuser))
    return beats


def from_beats(beats: list) -> tuple:
    """Bytes marked by tkeep, in stream order, and the first beat's tuser."""
    data = bytearray()
    for tdata, tkeep, _, _ in beats:
        lanes = tdata.to_bytes(16, "little")
        data += bytes(lanes[n] for n in range(16) if tkeep >> n & 1)
    return bytes(data), beats[0][3]


def keep_is_legal(beats: list) -> bool:
    """Full tkeep on every beat but the last, and 2^k-1 (k = 1 to 16) on the last."""
    for _, tkeep, tlast, _ in beats[:-1]:
        if tkeep != 0xFFFF:
            return False
    last_keep = beats[-1][1]
    return last_keep != 0 and last_keep <= 0xFFFF and last_keep & (last_keep + 1) == 0


def split_packets(beats: list) -> list:
    """Beat lists of each packet, split after every tlast."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("beats end without tlast")
    return packets


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    """Packet-level behaviour at the ports, one packet at a time in arrival order."""

    def __init__(self):
        self.reset()

    def reset(self) -> None:
        self.master_keys = [bytes(32), bytes(32)]
        self.key_loaded = [False, False]
        self.cookies = [bytes(COOKIE_BYTES)] * 256
        self.cookie_valid = [False] * 256
        self.counters = [0, 0, 0, 0]
        self.last_drop = None

    def process(self, packet: bytes, tuser: int, tkeep_last=None, bad_keep: bool = False) -> list:
        """Egress packets [(payload, tuser17)] for one ingress packet.

        tkeep_last replaces the last beat's tkeep. bad_keep clears bit 15 of the
        first beat's tkeep when there are several beats, else bit 0 of the last.
        """
        beats = to_beats(packet, tuser)
        if tkeep_last is not None:
            tdata, _, tlast, user = beats[-1]
            beats[-1] = (tdata, tkeep_last, tlast, user)
        if bad_keep:
            index = 0 if len(beats) > 1 else -1
            tdata, tkeep, tlast, user = beats[index]
            beats[index] = (tdata, tkeep & ~(0x8000 if len(beats) > 1 else 0x0001), tlast, user)
        return self.process_beats(beats)

    def process_beats(self, beats: list) -> list:
        """Egress packets for a beat list of one or more whole packets."""
        egress = []
        for packet_beats in split_packets(beats):
            data, tuser = from_beats(packet_beats)
            keep_ok = keep_is_legal(packet_beats)
            if tuser & TUSER_CONFIG:
                egress += self._configure(data, tuser & 0xFF, keep_ok)
            else:
                egress += self._receive(data, tuser & 0xFF, keep_ok)
        return egress

    def counter_payload(self) -> bytes:
        return b"".join(count.to_bytes(4, "big") for count in self.counters)

    def _drop(self, reason: int) -> list:
        self.counters[reason] = min(self.counters[reason] + 1, MASK32)
        self.last_drop = reason
        return []

    # data packets
    def _malformed(self, data: bytes, keep_ok: bool) -> bool:
        if not keep_ok or len(data) < HEADER_BYTES:
            return True
        length = len(data)
        co = data[2] & 0x3F
        v_flag = data[3] >> 1 & 1
        version = data[3] >> 2 & 0xF
        return (v_flag == 0
                or version != 0
                or co < MIN_CRYPT_OFFSET
                or length < 32 + 4 * co
                or length > MAX_PACKET_BYTES
                or length == 40)

    def _receive(self, data: bytes, vf: int, keep_ok: bool) -> list:
        if self._malformed(data, keep_ok):
            return self._drop(DROP_MALFORMED)

        spi = int.from_bytes(data[4:8], "big")
        epoch = spi >> 31
        if not self.key_loaded[epoch]:
            return self._drop(DROP_KEY)

        # tag check and decrypt
        aad_bytes = HEADER_BYTES + 4 * (data[2] & 0x3F)
        key = psp_derive_key(self.master_keys[epoch], spi)
        plaintext = gcm_decrypt(key, data[4:16], data[:aad_bytes],
                                data[aad_bytes:-ICV_BYTES], data[-ICV_BYTES:])
        if plaintext is None:
            return self._drop(DROP_TAG)

        cookie = data[HEADER_BYTES:HEADER_BYTES + COOKIE_BYTES]
        if not self.cookie_valid[vf] or self.cookies[vf] != cookie:
            return self._drop(DROP_COOKIE)

        self.last_drop = None
        payload = data[HEADER_BYTES + COOKIE_BYTES:aad_bytes] + plaintext
        return [(payload, (data[0] << 9) | vf)]

    # configuration packets
    def _configure(self, data: bytes, vf: int, keep_ok: bool) -> list:
        if not keep_ok:
            return self._drop(DROP_MALFORMED)

        opcode = data[0]
        length = len(data)
        self.last_drop = None

        if opcode == OPCODE_MASTER_KEY and length == MASTER_KEY_BYTES:
            epoch = data[1] & 1
            self.master_keys[epoch] = data[16:48]
            self.key_loaded[epoch] = True
            return []

        if opcode == OPCODE_COOKIE and length == COOKIE_WRITE_BYTES:
            self.cookies[data[1]] = data[8:16]
            self.cookie_valid[data[1]] = True
            return []

        if opcode == OPCODE_COUNTERS and length == COUNTER_READ_BYTES:
            return [(self.counter_payload(), TUSER_CONFIG | vf)]

        return self._drop(DROP_MALFORMED)
