#!/usr/bin/env python3
"""Checks the top-level testbench's link partner against the reference model.

Run the bench with +test=selfcheck and give its log to this script. The bench
prints every lane beat it drives and every group it made (as sent, as encoded,
the expected outcome of each codeword, the corrections charged to each lane
and the cycle of the group's first beat). The script rebuilds the same lane
streams with the model's striping and scheduling, decodes every codeword and
compares.
"""

import argparse
import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import rs544  # noqa: E402
import stream  # noqa: E402

# Setup of the bench's selfcheck run
LANE_LOGICAL = (3, 1, 0, 2)
MASK = 0xB
LEAD_IN = (0, 5, 2, 9)
GAP_PHASES = (0, 5, 9, 13)
EPOCHS = 2

OUTCOME_CLEAN = 0
OUTCOME_CORRECTED = 1
OUTCOME_UNCORRECTABLE = 2


def symbols(text):
    return [int(text[i : i + 3], 16) for i in range(0, len(text), 3)]


def read_log(path):
    lanes = {}
    groups = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LANES":
            lanes[int(words[1])] = (int(words[2], 16), int(words[3], 16))
        elif words[0] == "GROUP":
            serial = int(words[1])
            groups.setdefault(serial, {})
            groups[serial]["epoch"] = int(words[3])
            groups[serial]["index"] = int(words[5])
            groups[serial]["outcome"] = [int(w) for w in words[7:11]]
            groups[serial]["charge"] = [int(w) for w in words[12:16]]
            groups[serial]["arrival"] = int(words[17])
        elif words[0] in ("SENT", "GOOD"):
            groups.setdefault(int(words[1]), {})[words[0].lower()] = symbols(words[2])
    return lanes, groups


def check_codewords(groups, placement):
    faults = 0
    for serial, group in sorted(groups.items()):
        charges = [0] * 4
        for s in range(4):
            sent = group["sent"][s::4]
            good = group["good"][s::4]
            outcome = group["outcome"][s]
            word, status = rs544.decode(sent)
            if outcome == OUTCOME_UNCORRECTABLE:
                if not status.uncorrectable:
                    print(f"group {serial} codeword {s}: the model corrects it ({len(status.error_indices)} symbols)")
                    faults += 1
                    continue
                detail = f"deg {status.locator_degree} roots {status.root_count}"
                print(f"group {serial} codeword {s}: uncorrectable as expected, {detail}")
                continue
            if any(rs544.syndromes(good)):
                print(f"group {serial} codeword {s}: encoded word has nonzero syndromes")
                faults += 1
            if status.uncorrectable or word != good:
                print(f"group {serial} codeword {s}: the model does not decode it to the encoded word")
                faults += 1
            if status.corrected != (outcome == OUTCOME_CORRECTED):
                print(f"group {serial} codeword {s}: corrected {status.corrected}, bench expects outcome {outcome}")
                faults += 1
            if outcome == OUTCOME_CORRECTED:
                for index in status.error_indices:
                    position = stream.group_symbol(s, index)
                    charges[stream.symbol_lane(position, MASK, placement, group["index"])] += 1
        if charges != group["charge"]:
            print(f"group {serial}: lane charges {group['charge']}, the model gives {charges}")
            faults += 1
    return faults


def check_lanes(lanes, groups, placement):
    plans = []
    for epoch in range(EPOCHS):
        members = [groups[serial]["sent"] for serial in sorted(groups) if groups[serial]["epoch"] == epoch]
        plans.append(stream.EpochPlan(MASK, members))
    streams = stream.transmit(plans, 1, placement=placement, lead_in=LEAD_IN, trailing=0)
    cycles = stream.schedule(streams, gap_phases=GAP_PHASES)

    # which beats of each lane are filler
    length = stream.epoch_data_beats(MASK, 1)
    filler = []
    for p in range(4):
        kinds = [True] * LEAD_IN[p]
        active = bool(MASK >> LANE_LOGICAL[p] & 1)
        for _ in range(EPOCHS):
            kinds += [False] + [not active] * length
        filler.append(kinds)

    faults = 0
    position = [0] * 4
    arrivals = {}
    for cycle, (valid, beats) in enumerate(cycles):
        bench_valid, bench_data = lanes.get(cycle, (0, 0))
        if bench_valid != valid:
            print(f"cycle {cycle}: lane_valid {bench_valid:x}, the model sends {valid:x}")
            faults += 1
            if faults > 20:
                return faults
        for p in range(4):
            if not valid >> p & 1:
                continue
            beat_index = position[p]
            position[p] += 1
            if filler[p][beat_index]:
                continue
            expected = stream.pack_symbols(beats[p])
            if (bench_data >> (80 * p)) & ((1 << 80) - 1) != expected:
                print(f"cycle {cycle} lane {p}: bench beat differs from the model's")
                faults += 1
            arrivals[(p, beat_index)] = cycle

    # the cycle in which each group's first beat is on every active lane
    ranked = [placement[lane] for lane in stream.mask_lanes(MASK)]
    width = len(ranked)
    for serial, group in sorted(groups.items()):
        latest = -1
        for rank, p in enumerate(ranked):
            first = group["index"] * stream.GROUP_CHUNKS
            chunk = first + (rank - first) % width
            beat = LEAD_IN[p] + group["epoch"] * (length + 1) + 1 + chunk // width
            latest = max(latest, arrivals[(p, beat)])
        if latest != group["arrival"]:
            print(f"group {serial}: arrival {group['arrival']}, the model gives {latest}")
            faults += 1
    print(f"{len(cycles)} cycles of lane input compared")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", type=pathlib.Path, help="log of the bench run with +test=selfcheck")
    arguments = parser.parse_args()

    lanes, groups = read_log(arguments.log)
    placement = [0] * 4
    for p, logical in enumerate(LANE_LOGICAL):
        placement[logical] = p
    faults = check_codewords(groups, placement)
    faults += check_lanes(lanes, groups, placement)
    print(f"{len(groups)} groups checked, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
