#!/usr/bin/env bash
# Core smoke testbench in Verilator and in the four-state simulator
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/core_smoke}
seed=${SEED:-1}
engines=${NUM_ENGINES:-2}
top=core_smoke_tb
memories=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
status=0

# Expected values come from the reference model
echo "== vectors from the reference model"
python3 - "$repo/model" "$build/vectors.txt" <<'EOF'
import random
import sys

sys.path.insert(0, sys.argv[1])
from secoc_model import COUNTER_TOP, GENERATE, VERIFY, SecocModel, aes_cmac, context_word, decode_context, mac_message
import gen_vectors

rng = random.Random(4)
model = SecocModel()
tally = [0, 0, 0, 0]
lines = []
pdus = 0


def emit_pdu(direction, context, data_id, data):
    global pdus
    pdus += 1
    output, error, passed = model.process(direction, context, data_id, data)
    if error:
        tally[3] += 1
    elif direction == GENERATE:
        tally[0] += 1
    elif passed:
        tally[1] += 1
    else:
        tally[2] += 1
    lines.append("pdu {} {} {:04x} {} {} {} {} {} {}".format(
        direction, context, data_id, len(data), data.hex() or "-", len(output),
        output.hex() or "-", error, passed))


def install(slot, key):
    model.install_key(slot, key)
    lines.append("key {} {}".format(slot, key.hex()))


def setup(context, word, counter):
    model.write_context(context, word)
    model.write_counter(context, counter)
    lines.append("ctx {} {:08x} {:016x}".format(context, word, counter))


def counters(contexts):
    for context in sorted(set(contexts)):
        lines.append("cnt {} {:016x}".format(context, model.read_counter(context)))


def secured(key, data_id, payload, freshness, fv, ml, corrupt=False):
    tag = aes_cmac(key, mac_message(data_id, payload, freshness & COUNTER_TOP))
    data = bytes(payload) + (freshness & COUNTER_TOP).to_bytes(8, "big")[8 - fv:] + tag[:ml]
    if corrupt:
        data = data[:-1] + bytes([data[-1] ^ 0x40])
    return data


def random_bytes(count):
    return bytes(rng.randrange(256) for _ in range(count))


# Known-answer cases, one PDU at a time
lines.append("# known-answer cases")
for direction, context, data_id, key, word, counter, data in gen_vectors.cases():
    install(decode_context(word)["slot"], key)
    setup(context, word, counter)
    emit_pdu(direction, context, data_id, data)
    lines.append("run idle")
    counters([context])

# One-block PDUs on distinct contexts, back to back
lines.append("# throughput")
key = random_bytes(16)
install(50, key)
contexts = list(range(100, 164))
for context in contexts:
    setup(context, context_word(50, rng.randrange(9), rng.randrange(1, 17)), rng.randrange(1 << 40))
for context in contexts:
    emit_pdu(GENERATE, context, rng.randrange(1 << 16), random_bytes(rng.randrange(7)))
lines.append("run throughput")
counters(contexts)

# Mixed traffic with repeated contexts, in bursts and with egress stalls
keys = {slot: random_bytes(16) for slot in (51, 52, 53)}
for slot, key in keys.items():
    install(slot, key)
for mode in ("burst", "stall"):
    lines.append("# mixed, " + mode)
    contexts = list(range(200, 212))
    for context in contexts:
        slot = rng.choice(list(keys))
        setup(context, context_word(slot, rng.randrange(9), rng.randrange(1, 17)), rng.randrange(1 << 32))
    setup(212, context_word(51, 2, 4, valid=0), 5)
    used = []
    for _ in range(48):
        context = rng.choice(contexts + [212])
        used.append(context)
        fields = decode_context(model.read_context(context))
        data_id = rng.randrange(1 << 16)
        length = rng.choice([0, 1, 5, 6, 7, 8, 9, 15, 16, 17, 30, 31, 40, 63, 64, 100])
        payload = random_bytes(length)
        if rng.random() < 0.5:
            emit_pdu(GENERATE, context, data_id, payload)
            continue
        counter = model.read_counter(context)
        choice = rng.random()
        if choice < 0.6:
            freshness = counter + rng.randrange(1, 300)
        elif choice < 0.8:
            freshness = counter
        else:
            freshness = counter + 1
        corrupt = 0.8 <= choice < 0.9
        key = keys.get(fields["slot"], bytes(16))
        data = secured(key, data_id, payload, freshness, fields["fv"], fields["ml"], corrupt)
        if choice >= 0.95:
            data = data[:max(0, fields["fv"] + fields["ml"] - 1)]
        emit_pdu(VERIFY, context, data_id, data)
    lines.append("run " + mode)
    counters(used)

# Longest PDUs and one over the limit
lines.append("# long PDUs")
setup(300, context_word(52, 4, 12), 1000)
setup(301, context_word(53, 8, 16), 2000)
emit_pdu(GENERATE, 300, 0x0300, random_bytes(2048))
emit_pdu(GENERATE, 300, 0x0301, random_bytes(2049))
payload = random_bytes(2048 - 24)
emit_pdu(VERIFY, 301, 0x0302, secured(keys[53], 0x0302, payload, 2001, 8, 16))
emit_pdu(GENERATE, 301, 0x0303, random_bytes(3))
lines.append("run burst")
counters([300, 301])

# Long PDUs back to back, for the block rate
lines.append("# long PDUs, rate")
for context in range(310, 322):
    setup(context, context_word(52, 4, 8), rng.randrange(1 << 32))
for context in range(310, 322):
    emit_pdu(GENERATE, context, context, random_bytes(768))
lines.append("run rate")
counters(range(310, 322))

# Counter commands and a key install beside traffic
lines.append("# commands during traffic")
setup(400, context_word(51, 8, 16), 1000)
setup(401, context_word(51, 4, 4), 77)
for context in range(402, 410):
    setup(context, context_word(51, rng.randrange(9), rng.randrange(1, 17)), rng.randrange(1 << 32))
new_key = random_bytes(16)
lines.append("bg_read 400 {:016x} {:016x}".format(1000, 1020))
lines.append("bg_write 401 {:016x}".format(0x123456789ABCDEF0))
lines.append("bg_key 60 " + new_key.hex())
for index in range(20):
    emit_pdu(GENERATE, 400, 0x4000 + index, random_bytes(rng.randrange(30)))
    emit_pdu(GENERATE, 402 + index % 8, 0x4020 + index, random_bytes(rng.randrange(30)))
lines.append("run burst")
model.write_counter(401, 0x123456789ABCDEF0)
model.install_key(60, new_key)
counters([400, 401] + list(range(402, 410)))
setup(410, context_word(60, 2, 8), 5)
payload = random_bytes(20)
emit_pdu(GENERATE, 410, 0x4100, payload)
emit_pdu(VERIFY, 410, 0x4101, secured(new_key, 0x4101, payload, 7, 2, 8))
lines.append("run idle")
counters([410])

lines.append("stat {} {} {} {}".format(*tally))

# Core reset during traffic: contexts, flags and statistics cleared, counters kept
lines.append("# core reset during traffic")
for context in range(420, 450):
    setup(context, context_word(51, rng.randrange(9), rng.randrange(1, 17)), rng.randrange(1 << 32))
for context in range(420, 450):
    emit_pdu(GENERATE, context, context, random_bytes(rng.randrange(40)))
lines.append("run_reset 150")
model.core_reset()
lines.append("word 400 00000000")
lines.append("word 420 00000000")
lines.append("slots 00000000 00000000")
lines.append("stat_abs 0 0 0 0")
counters([300, 301, 401, 410])
tally = [0, 0, 0, 0]
emit_pdu(GENERATE, 400, 0x5000, random_bytes(4))
lines.append("run idle")
install(51, keys[51])
setup(500, context_word(51, 3, 6), 99)
emit_pdu(GENERATE, 500, 0x5001, random_bytes(12))
lines.append("run idle")
counters([500])
lines.append("stat_abs {} {} {} {}".format(*tally))

with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
print("wrote {} lines with {} PDUs".format(len(lines), pdus))
EOF

# Sources
cat > "$build/files.f" <<EOF
+define+FUNCTIONAL
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$repo/tb/models/sg13g2_slgcp_1.sv
$repo/tb/models/sg13g2_mux2_1.sv
$repo/rtl/aes_sbox.sv
$repo/rtl/clock_gate.sv
$repo/rtl/reset_sync.sv
$repo/rtl/sram_1p_512x32.sv
$repo/rtl/sram_1p_64x64.sv
$repo/rtl/sram_2p_512x32.sv
$repo/rtl/cmac_engine.sv
$repo/rtl/control.sv
$repo/rtl/pass_through.sv
$repo/rtl/pdu_table.sv
$repo/rtl/ingress.sv
$repo/rtl/ctx_lookup.sv
$repo/rtl/block_asm.sv
$repo/rtl/tag_unit.sv
$repo/rtl/egress.sv
$repo/rtl/cmd_exec.sv
$repo/rtl/secoc_cmac.sv
$repo/tests/unit/core_smoke_tb.sv
EOF

# Check that a log ends with the pass line
passed() {
  grep -qx 'BENCH PASS' "$1"
}

echo "== Verilator build, $engines engines"
if ! verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module "$top" -GNUM_ENGINES="$engines" \
     --Mdir "$build/verilator" -o "$top" -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
  tail -20 "$build/verilator_build.log"
  echo "FAIL: Verilator build"
  exit 1
fi

echo "== Verilator run, seed $seed"
"$build/verilator/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 +vectors="$build/vectors.txt" 2>&1 \
  | tee "$build/verilator.log" || true
if passed "$build/verilator.log"; then
  echo "PASS: Verilator"
else
  echo "FAIL: Verilator"
  status=1
fi

# The four-state simulator command comes from the tool settings
four_state=$(make --no-print-directory -s -f "$repo/tools/tools.mk" -f - print-simulator <<'EOF' || true
print-simulator:
	@echo $(SIM)
EOF
)

echo "== four-state run, seed $seed"
if [ -z "$four_state" ]; then
  echo "no four-state simulator: SIM is not set in tools/tools.mk" | tee "$build/four_state.log"
else
  $four_state -f "$build/files.f" --top "$top" -G NUM_ENGINES="$engines" --seed "$seed" \
    +vectors="$build/vectors.txt" 2>&1 \
    | tee "$build/four_state.log" || true
fi
if passed "$build/four_state.log"; then
  echo "PASS: four-state"
else
  echo "FAIL: four-state"
  status=1
fi

exit $status
