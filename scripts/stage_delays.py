#!/usr/bin/env python3
import argparse
import re
import sys

DATAPATH = r"u_datapath\."
DOT = DATAPATH + r"gen_dot\[\d+\]\.u_dot\."
RECIPROCAL = DATAPATH + r"u_reciprocal\."
OFFSET = DATAPATH + r"u_offset\."
PLANE = DATAPATH + r"gen_plane\[\d+\]\.u_plane\."
BOX = DATAPATH + r"u_box\."

# Registers that carry a ray from one edge of the hit pipeline to the next,
# in schedule order. A register's stage is the one whose edge loads it.
STAGES = [
    ("lookup", [r"u_cache\.g_slot\[\d+\]\.(state|index|tag|u_slot_gate)", r"u_cache\.g_line\[\d+\]\.(state|tag|mask|readers|u_tag_gate)",
                r"u_cache\.(need_request|eligible|hit_event|miss_event)", r"u_intake\.(tail|main_looked_up)",
                r"u_issue\.(issue_valid|issue_slot|issue_line|spacing|u_issue_gate)"]),
    ("issue read", [r"u_(stash_ray|stash_tag|record\d)\.u_macro", r"u_issue\.(start|start_slot|u_start_gate)"]),
]
STAGES += [(f"dot product {stage}", [DOT + fr"(stage{stage}_\w+|u_gate{stage})"]) for stage in range(1, 7)]
STAGES += [("dot product 7", [DOT + r"(result|u_gate7)"])]
STAGES += [("reciprocal 1", [RECIPROCAL + r"(stage_\w+\[1\]|u_gate1)"])]
STAGES += [(f"reciprocal {stage}", [RECIPROCAL + fr"(stage_\w+\[{stage}\]|gen_stage\[{stage}\]\.u_gate)"]) for stage in range(2, 9)]
STAGES += [("reciprocal 9", [RECIPROCAL + r"(result|u_gate_output)"])]
STAGES += [(f"offset {stage}", [OFFSET + fr"(stage{stage}_\w+|u_gate{stage})"]) for stage in range(1, 3)]
STAGES += [("offset 3", [OFFSET + r"(offset_down|offset_up|origin_out|inverse_out|u_gate3)"])]
STAGES += [(f"plane {stage}", [PLANE + fr"(stage{stage}_\w+|u_gate{stage})"]) for stage in range(1, 5)]
STAGES += [("plane 5", [PLANE + r"(distance|exit|outside|u_gate5)"])]
STAGES += [("box test 1", [BOX + r"(near|far|empty|valid_mask|u_gate_limits|u_gate_mask)"]),
           ("box test 2", [BOX + r"(hit|order|payload_out|u_gate_result)"]),
           ("output register", [r"u_reorder\.", r"u_reorder_(result|flags)\.u_macro"])]

# Registers that are no stage of the hit pipeline. They come first, because
# the valid bits share their names with the stages' registers.
OTHERS = [
    ("valid and start bits", [DATAPATH + r"(pulse|u_dot_valid\.delayed|u_plane_valid\.delayed)",
                              RECIPROCAL + r"(stage_valid\[\d+\]|out_valid)", OFFSET + r"(stage\d_valid|out_valid)",
                              BOX + r"(limits_valid|out_valid)"],
     "one-bit chains that move the start pulse and the valid bits along the stages with at most a gate between bits; "
     "the logic that they enable ends in the stages"),
    ("operand hold", [DATAPATH + r"(matrix_hold|translation_hold|origin_hold|direction_hold|u_gate_hold)",
                      DATAPATH + r"gen_offset_hold\."],
     "hold a ray's transform and ray operands for its later rows, and each axis's offsets for its later plane cycles"),
    ("store", [DATAPATH + r"store_\w+", DATAPATH + r"gen_store\[\d+\]\.", DATAPATH + r"gen_plane_store\[\d+\]\."],
     "keeps each ray's limits, tag, slot, planes and object-space rows until the box test reads them"),
    ("store pointers and selects", [DATAPATH + r"\w+_(entry|index|select)"],
     "one-hot pointers and read selects of the store, which move once a ray"),
    ("input register", [r"u_intake\.(main_ray|main_tag|main_valid|skid_\w+|ready_reg|u_main_gate|u_skid_gate)"],
     "first register of the pipeline, loaded at the accepting edge from the ray port, whose path is held to the port budget"),
    ("fill, request and retry", [r"u_cache\.(beat_\w+|response_ready|u_beat_gate|request_valid|l1_req_\w+|u_request_gate|retry_\w+|u_retry_gate)"],
     "serve misses and locked lines, which a hit does not pass"),
    ("APB registers", [r"u_apb\."], "register interface and its crossings, outside the hit pipeline"),
    ("bus pass-through", [r"u_bus\."], "the two flop stages of the L1 return bus, outside the hit pipeline"),
    ("reset synchronizers", [r"u_(core|apb)_reset\."], "three-stage synchronizers, cleared asynchronously by the reset pins"),
]


# The reciprocal's stage registers are packed [stage][bit] vectors, which
# synthesis names by flat bit. Widths as in the RTL, one stage per row.
RECIPROCAL_STAGES = 8
RECIPROCAL_WIDTHS = {"stage_residual": 104, "stage_fraction": 23, "stage_exponent": 9, "stage_special": 4}
FLAT = re.compile(RECIPROCAL + r"(?P<field>stage_[a-z]+)\[(?P<bit>\d+)\]$")


def unflatten(name):
    match = FLAT.match(name)
    if not match or match["field"] not in RECIPROCAL_WIDTHS:
        return name
    width = RECIPROCAL_WIDTHS[match["field"]]
    bit = int(match["bit"])
    if bit >= RECIPROCAL_STAGES * width:
        raise ValueError(f"{name} lies beyond {RECIPROCAL_STAGES} stages of {width} bits")
    return f"{name[:match.start('bit') - 1]}[{bit // width + 1}][{bit % width}]"


def clean(name):
    return unflatten(re.sub(r"\$.*$", "", name.replace("\\", "")).removesuffix(".u_cell"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with the timer's registers.tsv and paths.tsv")
    parser.add_argument("--period", type=float, default=943.0, help="the specification's clk period in ps")
    parser.add_argument("--endpoints", action="store_true", help="add each group's failing endpoints")
    args = parser.parse_args()
    global PERIOD, LOWER
    PERIOD = args.period
    LOWER = PERIOD / 2

    registers = {}
    notes = []
    for line in open(f"{args.folder}/registers.tsv"):
        if line.startswith("#"):
            notes.append(line[1:].strip())
            continue
        name, cell = line.rstrip("\n").split("\t")
        registers[name] = cell
    if not registers:
        raise ValueError("the timer listed no registers")
    period = next((float(note.split()[-1]) for note in notes if note.startswith("clk period")), None)
    if period is None or abs(period - PERIOD) > 0.05:
        raise ValueError(f"clk period in the constraints is {period} ps, the specification's is {PERIOD:.0f} ps")

    groups = [(name, "other", patterns, reason) for name, patterns, reason in OTHERS]
    groups += [(name, "stage", patterns, "") for name, patterns in STAGES]
    # a pattern names whole parts of a register's name, or a prefix ending in a dot
    compiled = [(name, [re.compile(pattern if pattern.endswith(r"\.") else pattern + r"(?=$|[.\[])") for pattern in patterns])
                for name, _, patterns, _ in groups]
    member = {}
    unmatched = []
    for register in registers:
        name = clean(register)
        group = next((group for group, patterns in compiled if any(pattern.match(name) for pattern in patterns)), None)
        if group is None:
            unmatched.append(name)
        else:
            member[register] = group

    # worst path into each group, by setup slack
    worst = {}
    endpoints = {}
    for line in open(f"{args.folder}/paths.tsv"):
        end, start, start_clock, end_clock, slack = line.rstrip("\n").split("\t")
        register = end.rsplit("/", 1)[0]
        group = member.get(register)
        if group is None:
            if register not in registers:
                raise ValueError(f"path ends at {end}, which is no listed register")
            continue
        slack = float(slack)
        if start_clock != "clk" or end_clock != "clk":
            continue
        endpoints.setdefault(group, []).append(slack)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, clean(start.rsplit("/", 1)[0]), clean(register))

    counts = {}
    for group in member.values():
        counts[group] = counts.get(group, 0) + 1

    width = max([len(entry[1]) for entry in worst.values()] + [len(entry[2]) for entry in worst.values()] + [16])
    print("\n".join(notes))
    print(f"delay is {PERIOD:.0f} ps less the worst setup slack of a clk to clk path; limits {LOWER} to {PERIOD:.0f} ps")
    print()
    print(f"{'stage':<16} {'registers':>9}  {'worst path start':<{width}}  {'end':<{width}}  {'delay':>6}  verdict")
    failed = []
    for name, kind, _, _ in groups:
        if kind != "stage":
            continue
        if name not in worst:
            print(f"{name:<16} {counts.get(name, 0):>9}  {'no register-to-register path':<{2 * width + 2}}  {'':>6}  FAIL")
            failed.append(name)
            continue
        slack, start, end = worst[name]
        delay = PERIOD - slack
        verdict = "pass" if LOWER <= delay <= PERIOD else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        print(f"{name:<16} {counts.get(name, 0):>9}  {start:<{width}}  {end:<{width}}  {delay:>6.1f}  {verdict}")

    print()
    print("not pipeline stages, so not judged")
    print(f"{'group':<26} {'registers':>9}  {'worst path start':<{width}}  {'end':<{width}}  {'delay':>6}")
    for name, kind, _, reason in groups:
        if kind != "other":
            continue
        if name in worst:
            slack, start, end = worst[name]
            print(f"{name:<26} {counts.get(name, 0):>9}  {start:<{width}}  {end:<{width}}  {PERIOD - slack:>6.1f}")
        else:
            print(f"{name:<26} {counts.get(name, 0):>9}  no clk to clk path")
        print(f"{'':<26} {'':>9}  {reason}")

    if args.endpoints:
        print()
        print("clk to clk endpoints of each group at this period: worst and total negative slack, failing endpoints")
        print(f"{'group':<26} {'endpoints':>9}  {'WNS':>7}  {'TNS':>9}  {'failing':>7}")
        for name, _, _, _ in groups:
            slacks = endpoints.get(name, [])
            if not slacks:
                continue
            negative = [slack for slack in slacks if slack < 0]
            print(f"{name:<26} {len(slacks):>9}  {min(slacks):>7.1f}  {sum(negative):>9.1f}  {len(negative):>7}")

    print()
    print("grouping by register name, the groups above first and the stages after them, first match taken")
    for name, _, patterns, _ in groups:
        print(f"{name:<26} {'  '.join(patterns)}")

    if unmatched:
        print()
        print(f"FAIL {len(unmatched)} registers in no group: {', '.join(sorted(unmatched)[:10])}")
    print()
    stages = sum(1 for _, kind, _, _ in groups if kind == "stage")
    if failed or unmatched:
        print(f"FAIL stage delays: {len(failed)} of {stages} stages outside {LOWER} to {PERIOD:.0f} ps"
              + (f" ({', '.join(failed)})" if failed else "") + f", {len(unmatched)} registers ungrouped")
        return 1
    print(f"pass stage delays: {stages} stages within {LOWER} to {PERIOD:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL stage delays can't be judged: {error}")
        sys.exit(1)
