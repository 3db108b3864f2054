#!/usr/bin/env python3
# ============================================================================
# gen_fft_schedule.py : butterfly issue table generator
# ============================================================================
"""Search the butterfly issue order of the 32-point transform and write it,
with the twiddle ROM, as the SystemVerilog package fft_schedule_pkg."""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

POINTS = 32
STAGES = 5
DEPTH = 6
SLOTS = {2: 8, 3: 7}

# Store issue steps after the last butterfly, as the sequencer runs them.
# At three lanes the column stores start one step later, because the
# shorter stages leave too little slack for the first column word.
ROW_STORE_STEPS = {lanes: [0, 1, 2, 11, 12, 13, 14, 15] for lanes in SLOTS}
COL_STORE_STEPS = {2: [1 + 2 * k for k in range(8)],
                   3: [2 + 2 * k for k in range(8)]}


def bitrev(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2) if bits else 0


def stage_butterflies(stage):
    span = 16 >> stage
    return [(i, bitrev(i // (2 * span), stage) * span)
            for i in range(POINTS) if not i & span]


def store_words(lanes):
    words = []
    for word, step in enumerate(ROW_STORE_STEPS[lanes]):
        words.append(([4 * word + j for j in range(4)], step))
    for word, step in enumerate(COL_STORE_STEPS[lanes]):
        words.append(([bitrev(4 * word + j, 5) for j in range(4)], step))
    return words


def slot_deadlines(lanes):
    """Latest slot of every butterfly, propagated back from the stores."""
    slots = SLOTS[lanes]
    slack = slots - DEPTH
    last = {i: slots - 1 for i, _ in stage_butterflies(STAGES - 1)}
    for entries, step in store_words(lanes):
        for entry in entries:
            last[entry & ~1] = min(last[entry & ~1], slots + step - DEPTH)
    deadlines = [None] * STAGES
    deadlines[STAGES - 1] = last
    for stage in range(STAGES - 2, -1, -1):
        span = 16 >> stage
        later = deadlines[stage + 1]
        deadlines[stage] = {
            i: min(slots - 1, slack + min(later[i & ~(span >> 1)],
                                          later[(i + span) & ~(span >> 1)]))
            for i, _ in stage_butterflies(stage)}
    return deadlines


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def search(lanes, seed):
    """Earliest-deadline list scheduling with random ties; None on a miss."""
    slots = SLOTS[lanes]
    rng = random.Random(seed)
    deadlines = slot_deadlines(lanes)
    ready = {entry: 0 for entry in range(POINTS)}
    table = []
    for stage in range(STAGES):
        span = 16 >> stage
        twiddle = dict(stage_butterflies(stage))
        remaining = list(twiddle)
        placement = []
        for slot in range(slots):
            if any(deadlines[stage][i] < slot for i in remaining):
                return None
            now = stage * slots + slot
            avail = [i for i in remaining
                     if ready[i] <= now and ready[i + span] <= now]
            rng.shuffle(avail)
            avail.sort(key=lambda i: deadlines[stage][i])
            group = avail[:lanes]
            placement.append([(i, twiddle[i]) for i in group])
            remaining = [i for i in remaining if i not in group]
        if remaining:
            return None
        for slot, group in enumerate(placement):
            for i, _ in group:
                ready[i] = ready[i + span] = stage * slots + slot + DEPTH
        table.append(placement)
    return table


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_timing(lanes, table):
    slots = SLOTS[lanes]
    written = {e: -DEPTH for e in range(POINTS)}
    for stage, placement in enumerate(table):
        span = 16 >> stage
        issued = sorted(i for group in placement for i, _ in group)
        assert issued == sorted(i for i, _ in stage_butterflies(stage))
        assert all(len(group) <= lanes for group in placement)
        for slot, group in enumerate(placement):
            now = stage * slots + slot
            for i, _ in group:
                for entry in (i, i + span):
                    assert now - written[entry] >= DEPTH, (stage, slot, entry)
            for i, _ in group:
                written[i] = written[i + span] = now
    end = STAGES * slots
    for entries, step in store_words(lanes):
        for entry in entries:
            assert end + step - written[entry] >= DEPTH, ("store", entry, step)


def run_pipeline(lanes, table, data):
    """Issue the table cycle by cycle with results landing DEPTH - 1 later."""
    slots = SLOTS[lanes]
    regs = np.array(data, dtype=complex)
    landing = {}
    twiddle = np.exp(-2j * np.pi * np.arange(16) / POINTS)
    for now in range(STAGES * slots + DEPTH):
        stage, slot = divmod(now, slots)
        if stage < STAGES:
            span = 16 >> stage
            for i, k in table[stage][slot]:
                a = regs[i]
                b = regs[i + span] * twiddle[k]
                landing.setdefault(now + DEPTH - 1, []).append(
                    (i, (a + b) / 2, i + span, (a - b) / 2))
        for i, high, j, low in landing.pop(now, []):
            regs[i] = high
            regs[j] = low
    return regs


def check_transform(lanes, table, rng):
    order = [bitrev(r, 5) for r in range(POINTS)]
    for _ in range(8):
        data = rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS)
        expect = np.fft.fft(data)[order] / POINTS
        error = np.max(np.abs(run_pipeline(lanes, table, data) - expect))
        assert error < 1e-9, f"transform mismatch {error}"


# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------
def twiddles():
    rom = []
    for k in range(16):
        real = round(16384 * math.cos(2 * math.pi * k / POINTS))
        imag = round(-16384 * math.sin(2 * math.pi * k / POINTS))
        rom.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
    return rom


def format_table(lanes, table):
    slots = SLOTS[lanes]
    name = f"BUTTERFLY_L{lanes}"
    lines = [f"  localparam butterfly_t [{lanes - 1}:0] {name} [STAGES][{slots}] = '{{"]
    for stage, placement in enumerate(table):
        rows = []
        for group in placement:
            cells = [f"'{{1'b1, 5'd{i:2d}, 4'd{k:2d}}}" for i, k in group]
            cells += ["'{1'b0, 5'd 0, 4'd 0}"] * (lanes - len(group))
            rows.append("      '{" + ", ".join(reversed(cells)) + "}")
        tail = "," if stage < STAGES - 1 else ""
        lines.append(f"    // Stage {stage}, span {16 >> stage}")
        lines.append("    '{\n" + ",\n".join(rows) + "\n    }" + tail)
    lines.append("  };")
    return "\n".join(lines)


def write_package(path, tables, seed):
    rom = ",\n".join(f"    32'h{value:08X}" for value in twiddles())
    text = f"""// ============================================================================
// fft_schedule_pkg.sv : butterfly issue table, generated by gen_fft_schedule.py
// ============================================================================
// Generated with --seed {seed}. Edit the generator, not this file.
package fft_schedule_pkg;

  localparam int STAGES = {STAGES};

  typedef struct packed {{
    logic       valid;
    logic [4:0] index;
    logic [3:0] twiddle;
  }} butterfly_t;

  // --------------------------------------------------------------------------
  // Twiddle ROM, W^k with 14 fraction bits
  // --------------------------------------------------------------------------
  localparam logic [31:0] TWIDDLE [16] = '{{
{rom}
  }};

  // --------------------------------------------------------------------------
  // Issue tables, [stage][slot] with lane 0 in the low bits
  // --------------------------------------------------------------------------
{format_table(2, tables[2])}

{format_table(3, tables[3])}

endpackage
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=10000)
    parser.add_argument("--output", default="rtl/fft_schedule_pkg.sv")
    args = parser.parse_args()

    tables = {}
    for lanes in SLOTS:
        for attempt in range(args.tries):
            table = search(lanes, args.seed * 1000 + attempt)
            if table is not None:
                break
        else:
            sys.exit(f"no schedule found for {lanes} lanes")
        check_timing(lanes, table)
        check_transform(lanes, table, np.random.default_rng(args.seed))
        tables[lanes] = table
        print(f"{lanes} lanes: {SLOTS[lanes]} slots a stage, attempt {attempt}")

    write_package(args.output, tables, args.seed)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
