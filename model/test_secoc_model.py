# secoc_cmac reference model tests

from pathlib import Path

import pytest

import gen_vectors
from secoc_model import (
    COUNTER_TOP,
    GENERATE,
    VERIFY,
    SecocModel,
    aes128_encrypt,
    aes_cmac,
    cmac_subkeys,
    context_word,
    counter_read_values,
    mac_message,
    rebuild_freshness,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
OTHER_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")


def read_published(path=CASES / "cmac_vectors.txt"):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError("cmac_vectors.txt line {}: expected 'name hex', got {!r}".format(number, line))
        name, value = parts
        figures[name] = b"" if value == "-" else bytes.fromhex(value)
    return figures


PUBLISHED = read_published()


def make_model(context=7, slot=3, fv=2, ml=8, counter=0, key=KEY, key_lock=False):
    model = SecocModel(key_lock)
    model.write_context(context, context_word(slot, fv, ml))
    model.write_counter(context, counter)
    model.install_key(slot, key)
    return model


def wire(key, data_id, payload, freshness, fv, ml):
    tag = aes_cmac(key, mac_message(data_id, payload, freshness))
    return bytes(payload) + freshness.to_bytes(8, "big")[8 - fv:] + tag[:ml]


# Published AES and CMAC figures
def test_aes_fips197_c1():
    print("AES-128 of the FIPS-197 C.1 plaintext matches the published output")
    output = aes128_encrypt(PUBLISHED["aes128_key"], PUBLISHED["aes128_plaintext"])
    assert output == PUBLISHED["aes128_output"]


def test_cmac_subkeys():
    print("CMAC L = AES_K(0), K1 and K2 match SP 800-38B D.1")
    encrypted_zero, k1, k2 = cmac_subkeys(PUBLISHED["cmac_key"])
    assert encrypted_zero == PUBLISHED["cmac_l"]
    assert k1 == PUBLISHED["cmac_k1"]
    assert k2 == PUBLISHED["cmac_k2"]


@pytest.mark.parametrize("length", [0, 16, 40, 64])
def test_cmac_examples(length):
    print("CMAC tag of the {}-byte SP 800-38B D.1 example".format(length))
    message = PUBLISHED["cmac_message_{}".format(length)]
    assert len(message) == length
    assert aes_cmac(PUBLISHED["cmac_key"], message) == PUBLISHED["cmac_tag_{}".format(length)]


def test_published_figures_complete():
    print("cmac_vectors.txt holds every figure the tests use")
    expected = {"aes128_key", "aes128_plaintext", "aes128_output", "cmac_key", "cmac_l", "cmac_k1", "cmac_k2"}
    for length in (0, 16, 40, 64):
        expected |= {"cmac_message_{}".format(length), "cmac_tag_{}".format(length)}
    assert set(PUBLISHED) == expected


def test_vector_reader_rejects_bad_line(tmp_path):
    print("the vector reader refuses a line without a value")
    bad = tmp_path / "cmac_vectors.txt"
    bad.write_text("cmac_key\n")
    with pytest.raises(ValueError):
        read_published(bad)


# Freshness rebuild
@pytest.mark.parametrize(
    "fv, counter, received, freshness",
    [
        (1, 0x1FE, 0x00, 0x200),
        (1, 0x1FE, 0xFF, 0x1FF),
        (1, 0x1FE, 0xFE, 0x2FE),
        (2, 0x1234FFFF, 0x0003, 0x12350003),
        (0, 41, 0, 42),
        (8, 41, 40, 40),
        (1, COUNTER_TOP, 0x00, 1 << 64),
        (7, COUNTER_TOP - 1, 0x00000000000000, 1 << 64),
    ],
)
def test_rebuild(fv, counter, received, freshness):
    print("FV={} C={:#x} R={:#x} rebuilds F={:#x}".format(fv, counter, received, freshness))
    assert rebuild_freshness(counter, fv, received) == freshness


def test_lost_pdus_across_boundary():
    print("FV=1, C=0x1FE, R=0x00 verifies as F=0x200 and moves C to 0x200")
    model = make_model(fv=1, ml=4, counter=0x1FE)
    output, error, passed = model.process(VERIFY, 7, 0x4321, wire(KEY, 0x4321, b"abc", 0x200, 1, 4))
    assert (output, error, passed) == (b"abc", 0, 1)
    assert model.read_counter(7) == 0x200


def test_replay_equal_fails():
    print("a replay at F = C fails with FV=8 and with FV=1, counter kept")
    for fv in (8, 1):
        model = make_model(fv=fv, ml=4, counter=0x1FE)
        output, error, passed = model.process(VERIFY, 7, 0x4321, wire(KEY, 0x4321, b"abc", 0x1FE, fv, 4))
        assert (output, error, passed) == (b"abc", 0, 0)
        assert model.read_counter(7) == 0x1FE


def test_replay_lower_fails():
    print("a replay at F < C fails with FV=8 and with FV=1, counter kept")
    for fv in (8, 1):
        model = make_model(fv=fv, ml=4, counter=0x1FE)
        output, error, passed = model.process(VERIFY, 7, 0x4321, wire(KEY, 0x4321, b"abc", 0x100, fv, 4))
        assert (output, error, passed) == (b"abc", 0, 0)
        assert model.read_counter(7) == 0x1FE


def test_replay_accepted_once():
    print("the same PDU passes once and fails when replayed")
    model = make_model(fv=2, ml=8, counter=10)
    pdu = wire(KEY, 0x0A0B, b"payload", 11, 2, 8)
    assert model.process(VERIFY, 7, 0x0A0B, pdu)[2] == 1
    assert model.process(VERIFY, 7, 0x0A0B, pdu)[2] == 0
    assert model.read_counter(7) == 11


def test_generate_below_top():
    print("generate at C = 2^64-2 sends F = 2^64-1")
    model = make_model(fv=8, ml=16, counter=COUNTER_TOP - 1)
    output, error, passed = model.process(GENERATE, 7, 0x0102, b"xy")
    assert (error, passed) == (0, 1)
    assert output[2:10] == COUNTER_TOP.to_bytes(8, "big")
    assert model.read_counter(7) == COUNTER_TOP


def test_generate_at_top_is_error():
    print("generate at C = 2^64-1 is an error and leaves C")
    model = make_model(fv=8, ml=16, counter=COUNTER_TOP)
    assert model.process(GENERATE, 7, 0x0102, b"xy") == (b"", 1, 0)
    assert model.error_reason(GENERATE, 7, 2) == "generate with counter at top"
    assert model.read_counter(7) == COUNTER_TOP


def test_verify_fv8_equal_fails():
    print("verify with FV=8 and R = C fails")
    counter = 0x0123456789ABCDEF
    model = make_model(fv=8, ml=16, counter=counter)
    assert model.process(VERIFY, 7, 1, wire(KEY, 1, b"", counter, 8, 16)) == (b"", 0, 0)
    assert model.read_counter(7) == counter


def test_verify_past_top_fails():
    print("verify fails when the rebuilt F reaches 2^64 (FV=1 and FV=0 at C = 2^64-1)")
    model = make_model(fv=1, ml=4, counter=COUNTER_TOP)
    pdu = wire(KEY, 1, b"q", 0, 1, 4)
    assert model.process(VERIFY, 7, 1, pdu) == (b"q", 0, 0)
    model = make_model(fv=0, ml=4, counter=COUNTER_TOP)
    assert model.process(VERIFY, 7, 1, b"q" + aes_cmac(KEY, mac_message(1, b"q", 0))[:4]) == (b"q", 0, 0)
    assert model.read_counter(7) == COUNTER_TOP


def test_verify_at_top_passes():
    print("verify of F = 2^64-1 passes from C = 2^64-2")
    model = make_model(fv=1, ml=4, counter=COUNTER_TOP - 1)
    assert model.process(VERIFY, 7, 1, wire(KEY, 1, b"q", COUNTER_TOP, 1, 4)) == (b"q", 0, 1)
    assert model.read_counter(7) == COUNTER_TOP


# Error cases
def error_model():
    model = make_model(context=9, slot=5, fv=3, ml=6, counter=100)
    return model


@pytest.mark.parametrize(
    "direction, word, length, reason",
    [
        (GENERATE, context_word(5, 3, 6, valid=0), 4, "context not valid"),
        (VERIFY, context_word(5, 3, 6, valid=0), 20, "context not valid"),
        (GENERATE, context_word(5, 9, 6), 4, "FV above 8"),
        (VERIFY, context_word(5, 15, 6), 30, "FV above 8"),
        (GENERATE, context_word(5, 3, 0), 4, "ML outside 1..16"),
        (VERIFY, context_word(5, 3, 17), 30, "ML outside 1..16"),
        (GENERATE, context_word(5, 3, 31), 4, "ML outside 1..16"),
        (GENERATE, context_word(6, 3, 6), 4, "key slot not installed"),
        (VERIFY, context_word(6, 3, 6), 20, "key slot not installed"),
        (GENERATE, context_word(5, 3, 6), 2049, "input longer than 2048 bytes"),
        (VERIFY, context_word(5, 3, 6), 2049, "input longer than 2048 bytes"),
        (VERIFY, context_word(5, 3, 6), 8, "verify input shorter than FV + ML"),
    ],
)
def test_error(direction, word, length, reason):
    print("{} with word {:#010x}, {} bytes: error '{}', one empty PDU, counter kept".format(
        "verify" if direction else "generate", word, length, reason))
    model = error_model()
    model.write_context(9, word)
    assert model.error_reason(direction, 9, length) == reason
    assert model.process(direction, 9, 0x55AA, bytes(length)) == (b"", 1, 0)
    assert model.read_counter(9) == 100


def test_length_limits_not_errors():
    print("2048-byte generate and verify of exactly FV + ML bytes are accepted")
    model = error_model()
    output, error, passed = model.process(GENERATE, 9, 1, bytes(2048))
    assert (len(output), error, passed) == (2048 + 3 + 6, 0, 1)
    output, error, passed = model.process(VERIFY, 9, 1, bytes(9))
    assert (output, error) == (b"", 0)


def test_core_reset():
    print("core reset clears contexts and installed flags, keeps counters")
    model = error_model()
    model.core_reset()
    assert model.read_context(9) == 0
    assert model.read_counter(9) == 100
    assert model.process(GENERATE, 9, 1, b"a") == (b"", 1, 0)
    model.write_context(9, context_word(5, 3, 6))
    assert model.error_reason(GENERATE, 9, 1) == "key slot not installed"
    model.install_key(5, KEY)
    assert model.process(GENERATE, 9, 1, b"a")[1:] == (0, 1)
    assert model.read_counter(9) == 101


def test_reserved_bits_read_back():
    print("reserved context bits read back and change nothing")
    plain = make_model(fv=2, ml=8, counter=5)
    marked = make_model(fv=2, ml=8, counter=5)
    marked.write_context(7, context_word(3, 2, 8, reserved=0xA5C3))
    assert marked.read_context(7) >> 16 == 0xA5C3
    assert marked.process(GENERATE, 7, 2, b"abc") == plain.process(GENERATE, 7, 2, b"abc")


# Generate and verify round trips
@pytest.mark.parametrize("length", [0, 6, 7, 22, 23, 40, 2028])
def test_multi_block_round_trip(length):
    print("payload of {} bytes (|M| = {}): generate tag equals CMAC of M and verifies".format(length, length + 10))
    payload = bytes((3 * i + 1) & 0xFF for i in range(length))
    sender = make_model(context=1, slot=2, fv=4, ml=16, counter=0x11223344, key=OTHER_KEY)
    receiver = make_model(context=2, slot=9, fv=4, ml=16, counter=0x11223344, key=OTHER_KEY)

    output, error, passed = sender.process(GENERATE, 1, 0xBEEF, payload)
    assert (error, passed) == (0, 1)
    freshness = 0x11223345
    expected_tag = aes_cmac(OTHER_KEY, b"\xbe\xef" + payload + freshness.to_bytes(8, "big"))
    assert output == payload + (0x11223345).to_bytes(4, "big") + expected_tag

    assert receiver.process(VERIFY, 2, 0xBEEF, output) == (payload, 0, 1)
    assert receiver.read_counter(2) == freshness


def test_longest_generate_not_verifiable():
    print("a 2048-byte generate leaves 2068 bytes, which verify rejects as too long")
    sender = make_model(fv=4, ml=16, counter=0)
    output, error, _ = sender.process(GENERATE, 7, 1, bytes(2048))
    assert (len(output), error) == (2068, 0)
    receiver = make_model(fv=4, ml=16, counter=0)
    assert receiver.process(VERIFY, 7, 1, output) == (b"", 1, 0)


@pytest.mark.parametrize("fv, ml", [(0, 1), (1, 16), (3, 5), (5, 12), (8, 3)])
def test_truncation(fv, ml):
    print("FV={} ML={}: output carries the low FV bytes of F and the first ML bytes of the MAC".format(fv, ml))
    model = make_model(fv=fv, ml=ml, counter=0x0102030405060708)
    output, _, _ = model.process(GENERATE, 7, 0x0001, b"data")
    freshness = 0x0102030405060709
    mac = aes_cmac(KEY, mac_message(1, b"data", freshness))
    assert output == b"data" + freshness.to_bytes(8, "big")[8 - fv:] + mac[:ml]


def test_zero_length_generate():
    print("generate of an empty payload outputs TF || TM only")
    model = make_model(fv=2, ml=4, counter=0xFF)
    output, error, passed = model.process(GENERATE, 7, 0x0203, b"")
    mac = aes_cmac(KEY, b"\x02\x03" + (0x100).to_bytes(8, "big"))
    assert (output, error, passed) == (b"\x01\x00" + mac[:4], 0, 1)


def test_zero_length_verify_output():
    print("verify with L = 0 passes with an empty output and error 0")
    model = make_model(fv=2, ml=4, counter=0xFF)
    assert model.process(VERIFY, 7, 0x0203, wire(KEY, 0x0203, b"", 0x100, 2, 4)) == (b"", 0, 1)


def test_failed_verify_delivers_payload():
    print("a verify with a bad tag delivers its payload with pass 0")
    model = make_model(fv=2, ml=8, counter=10)
    pdu = bytearray(wire(KEY, 3, b"hello", 11, 2, 8))
    pdu[-1] ^= 0x80
    assert model.process(VERIFY, 7, 3, bytes(pdu)) == (b"hello", 0, 0)
    assert model.read_counter(7) == 10


def test_key_install_replaces_subkey():
    print("a re-installed slot uses the new key and its own K1")
    model = make_model(fv=1, ml=16, counter=0)
    model.install_key(3, OTHER_KEY)
    output, _, _ = model.process(GENERATE, 7, 5, b"k")
    assert output[-16:] == aes_cmac(OTHER_KEY, mac_message(5, b"k", 1))


# Key-store lock
def test_release_has_no_lock():
    print("release 1.0: KEY_CMD bit 1 does nothing and installs keep working")
    model = make_model(fv=1, ml=16, counter=0)
    assert model.key_command(3, OTHER_KEY, 2)
    assert model.lock_status() == 0
    assert model.key_command(3, OTHER_KEY, 1)
    output, _, _ = model.process(GENERATE, 7, 5, b"k")
    assert output[-16:] == aes_cmac(OTHER_KEY, mac_message(5, b"k", 1))


def test_lock_refuses_installs():
    print("lock revision: a locked install is refused and PDUs keep the old key")
    model = make_model(fv=1, ml=16, counter=0, key_lock=True)
    assert model.key_command(3, KEY, 3)
    assert model.lock_status() == 0
    assert model.key_command(3, KEY, 2)
    assert model.lock_status() == 0b0100
    assert model.key_command(3, KEY, 0)
    assert not model.key_command(3, OTHER_KEY, 1)
    assert not model.key_command(4, OTHER_KEY, 3)
    assert model.lock_status() == 0b1100
    assert not model.installed[4]
    output, _, _ = model.process(GENERATE, 7, 5, b"k")
    assert output[-16:] == aes_cmac(KEY, mac_message(5, b"k", 1))


def test_lock_survives_core_reset():
    print("lock revision: only the control reset clears the lock and the refusal flag")
    model = make_model(key_lock=True)
    model.key_command(3, KEY, 2)
    model.key_command(3, KEY, 1)
    model.core_reset()
    assert model.lock_status() == 0b1100
    assert not model.key_command(3, KEY, 1)
    assert not model.installed[3]
    model.control_reset()
    assert model.lock_status() == 0
    assert model.key_command(3, OTHER_KEY, 1)
    assert model.installed[3]


# Known-answer PDU file
def test_pdu_vectors_up_to_date():
    print("tests/cases/pdu_vectors.txt equals a fresh run of gen_vectors.py")
    text, _ = gen_vectors.render()
    assert (CASES / "pdu_vectors.txt").read_text() == text


def test_pdu_vectors_replay():
    print("every line of pdu_vectors.txt replays through a new model")
    lines = (CASES / "pdu_vectors.txt").read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    widths = [1, 3, 4, 32, 8, 16, 4, 128, 4, 176, 1, 1, 16]
    directions = set()
    for line in lines[1:]:
        fields = line.split()
        assert [len(field) for field in fields] == widths
        values = [int(field, 16) for field in fields]
        direction, context, data_id, key, word, counter, in_length = values[:7]
        input_bytes = bytes.fromhex(fields[7])[:in_length]
        assert in_length <= 64
        model = SecocModel()
        model.write_context(context, word)
        model.write_counter(context, counter)
        model.install_key(word & 0x3F, bytes.fromhex(fields[3]))
        output, error, passed = model.process(direction, context, data_id, input_bytes)
        out_length = values[8]
        assert output == bytes.fromhex(fields[9])[:out_length]
        assert bytes.fromhex(fields[9])[out_length:] == bytes(88 - out_length)
        assert (error, passed, model.read_counter(context)) == tuple(values[10:13])
        directions.add((direction, error, passed))
    assert directions >= {(0, 0, 1), (0, 1, 0), (1, 0, 1), (1, 0, 0), (1, 1, 0)}


def test_counter_read_waits_for_pdus_past_lookup():
    # Counter 10; PDUs leave 11, 12 and 13
    history = [(11, 100, 110), (12, 120, 180), (13, 300, 310)]
    # Taken after the second PDU's first egress beat: 12 at least
    assert counter_read_values(10, history, 190, 250) == [12]
    # Taken before its first egress beat: before or after it
    assert counter_read_values(10, history, 150, 250) == [11, 12]
    # A PDU that entered after the response is never counted
    assert counter_read_values(10, history, 50, 90) == [10]
    assert counter_read_values(10, history, 320, 400) == [13]


def test_counter_read_rule_rejects_an_early_read():
    history = [(11, 100, 110), (12, 120, 180)]
    # A read that did not wait for the second PDU would return 11
    assert 11 not in counter_read_values(10, history, 200, 260)
