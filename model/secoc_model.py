# secoc_cmac reference model

NUM_CONTEXTS = 512
NUM_SLOTS = 64
MAX_INPUT = 2048
COUNTER_TOP = (1 << 64) - 1

GENERATE = 0
VERIFY = 1


# AES field arithmetic
def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _rotate_left(byte, amount):
    return ((byte << amount) | (byte >> (8 - amount))) & 0xFF


# S-box from the field inverse and the affine map
def _build_sbox():
    sbox = []
    for x in range(256):
        inverse = 0
        if x:
            inverse = 1
            for _ in range(254):
                inverse = _gf_multiply(inverse, x)
        value = inverse
        for amount in range(1, 5):
            value ^= _rotate_left(inverse, amount)
        sbox.append(value ^ 0x63)
    return sbox


SBOX = _build_sbox()


def _expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = _xtime(round_constant)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _shift_rows(state):
    # state is column-major: byte (row, column) sits at 4 * column + row
    return [state[4 * ((column + row) % 4) + row] for column in range(4) for row in range(4)]


def _mix_columns(state):
    mixed = []
    for column in range(4):
        a = state[4 * column:4 * column + 4]
        mixed += [
            _xtime(a[0]) ^ _gf_multiply(a[1], 3) ^ a[2] ^ a[3],
            a[0] ^ _xtime(a[1]) ^ _gf_multiply(a[2], 3) ^ a[3],
            a[0] ^ a[1] ^ _xtime(a[2]) ^ _gf_multiply(a[3], 3),
            _gf_multiply(a[0], 3) ^ a[1] ^ a[2] ^ _xtime(a[3]),
        ]
    return mixed


def aes128_encrypt(key, block):
    key = bytes(key)
    block = bytes(block)
    if len(key) != 16 or len(block) != 16:
        raise ValueError("AES-128 needs a 16-byte key and a 16-byte block")
    round_keys = _expand_key(key)

    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if round_index != 10:
            state = _mix_columns(state)
        state = [b ^ k for b, k in zip(state, round_keys[round_index])]
    return bytes(state)


# CMAC subkeys
def dbl(block):
    value = int.from_bytes(block, "big")
    shifted = (value << 1) & ((1 << 128) - 1)
    if value >> 127:
        shifted ^= 0x87
    return shifted.to_bytes(16, "big")


def cmac_subkeys(key):
    encrypted_zero = aes128_encrypt(key, bytes(16))
    k1 = dbl(encrypted_zero)
    return encrypted_zero, k1, dbl(k1)


def _xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def cmac_with_k1(key, k1, message):
    message = bytes(message)
    block_count = max(1, (len(message) + 15) // 16)
    last = message[16 * (block_count - 1):]
    if len(last) == 16:
        last = _xor(last, k1)
    else:
        padded = last + b"\x80" + bytes(15 - len(last))
        last = _xor(padded, dbl(k1))

    chaining = bytes(16)
    for index in range(block_count - 1):
        chaining = aes128_encrypt(key, _xor(chaining, message[16 * index:16 * index + 16]))
    return aes128_encrypt(key, _xor(chaining, last))


def aes_cmac(key, message):
    _, k1, _ = cmac_subkeys(key)
    return cmac_with_k1(key, k1, message)


# Freshness rebuild for verify, in 65 bits
def rebuild_freshness(counter, fv, received):
    if fv == 0:
        return counter + 1
    if fv == 8:
        return received
    width = 8 * fv
    low = counter & ((1 << width) - 1)
    upper = counter >> width
    if received > low:
        return (upper << width) + received
    return ((upper + 1) << width) + received


def mac_message(data_id, payload, freshness):
    return data_id.to_bytes(2, "big") + bytes(payload) + freshness.to_bytes(8, "big")


# Context word fields
def context_word(slot, fv, ml, valid=1, reserved=0):
    return (reserved << 16) | (valid << 15) | (ml << 10) | (fv << 6) | slot


def decode_context(word):
    return {
        "slot": word & 0x3F,
        "fv": (word >> 6) & 0xF,
        "ml": (word >> 10) & 0x1F,
        "valid": (word >> 15) & 1,
        "reserved": word >> 16,
    }


# Counter values that a control read taken during traffic may return.
# history holds, for each PDU of the context in order, the counter it left and the
# cycles of its first ingress beat and first egress beat. A PDU whose first egress
# beat left before the read's address handshake has passed lookup, so the read
# waits for it; one whose first ingress beat came after the read's response is
# never counted.
def counter_read_values(start, history, read_accept, read_response):
    values = [start] + [value for value, _, _ in history]
    low = 0
    high = 0
    for number, (_, first_ingress, first_egress) in enumerate(history, 1):
        if first_egress < read_accept:
            low = number
        if first_ingress <= read_response:
            high = number
    return values[low:max(low, high) + 1]


class SecocModel:
    # key_lock selects a lock revision; release 1.0's revisions have no lock
    def __init__(self, key_lock=False):
        self.contexts = [0] * NUM_CONTEXTS
        self.counters = [0] * NUM_CONTEXTS
        self.keys = [bytes(16)] * NUM_SLOTS
        self.k1 = [bytes(16)] * NUM_SLOTS
        self.installed = [False] * NUM_SLOTS
        self.key_lock = key_lock
        self.locked = False
        self.install_refused = False

    # Core reset keeps counters, key memories and the lock
    def core_reset(self):
        self.contexts = [0] * NUM_CONTEXTS
        self.installed = [False] * NUM_SLOTS

    # Control reset clears the lock and the refusal flag
    def control_reset(self):
        self.locked = False
        self.install_refused = False

    def write_context(self, index, word):
        self.contexts[index] = word & 0xFFFFFFFF

    def read_context(self, index):
        return self.contexts[index]

    def write_counter(self, index, value):
        self.counters[index] = value & COUNTER_TOP

    def read_counter(self, index):
        return self.counters[index]

    def install_key(self, slot, key_bytes):
        key_bytes = bytes(key_bytes)
        if len(key_bytes) != 16:
            raise ValueError("key must be 16 bytes")
        self.installed[slot] = False
        self.keys[slot] = key_bytes
        _, self.k1[slot], _ = cmac_subkeys(key_bytes)
        self.installed[slot] = True

    # Full-word KEY_CMD write; True for OKAY, False for SLVERR
    def key_command(self, slot, key_bytes, value):
        if value & 1:
            if self.locked:
                self.install_refused = True
                return False
            self.install_key(slot, key_bytes)
        elif value & 2 and self.key_lock:
            self.locked = True
        return True

    # STATUS bits 3 and 2: install refused, locked
    def lock_status(self):
        return (self.install_refused << 3) | (self.locked << 2)

    def error_reason(self, direction, context, input_length):
        fields = decode_context(self.contexts[context])
        if not fields["valid"]:
            return "context not valid"
        if fields["fv"] > 8:
            return "FV above 8"
        if fields["ml"] == 0 or fields["ml"] > 16:
            return "ML outside 1..16"
        if not self.installed[fields["slot"]]:
            return "key slot not installed"
        if input_length > MAX_INPUT:
            return "input longer than 2048 bytes"
        if direction == VERIFY and input_length < fields["fv"] + fields["ml"]:
            return "verify input shorter than FV + ML"
        if direction == GENERATE and self.counters[context] == COUNTER_TOP:
            return "generate with counter at top"
        return None

    def process(self, direction, context, data_id, input_bytes):
        input_bytes = bytes(input_bytes)
        if self.error_reason(direction, context, len(input_bytes)) is not None:
            return b"", 1, 0

        fields = decode_context(self.contexts[context])
        fv = fields["fv"]
        ml = fields["ml"]
        slot = fields["slot"]
        counter = self.counters[context]

        if direction == GENERATE:
            freshness = counter + 1
            mac = cmac_with_k1(self.keys[slot], self.k1[slot], mac_message(data_id, input_bytes, freshness))
            truncated = freshness.to_bytes(8, "big")[8 - fv:]
            self.counters[context] = freshness
            return input_bytes + truncated + mac[:ml], 0, 1

        payload_length = len(input_bytes) - fv - ml
        payload = input_bytes[:payload_length]
        received = int.from_bytes(input_bytes[payload_length:payload_length + fv], "big")
        received_tag = input_bytes[payload_length + fv:]
        freshness = rebuild_freshness(counter, fv, received)

        # A freshness at or above 2^64 fails without a MAC
        passed = 0
        if counter < freshness <= COUNTER_TOP:
            mac = cmac_with_k1(self.keys[slot], self.k1[slot], mac_message(data_id, payload, freshness))
            if received_tag == mac[:ml]:
                passed = 1
        if passed:
            self.counters[context] = freshness
        return payload, 0, passed
