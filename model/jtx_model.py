#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import link_model
import receiver
import rs_code

CASES_DIR = os.path.join("tests", "cases")
GENERATOR = "python3 model/jtx_model.py --write-cases"
LATENCY_LIMIT = 156                 # the specification's bound, sample input register to lane pins
FIFO_ENTRIES = 6                    # sample FIFO size in the plan
LANE_DELAY_MIN = 2.75               # lane FIFOs, framer register to pins, over every wclk phase
LANE_DELAY_MAX = 3.75
SECOND_LANES = {6: 4, 4: 6}         # lane count also checked by the self-test


# LANE DELAY

def lane_delay(phase):
    """lclk periods from a framer register edge to the wclk edge that shows its word on the lanes.

    phase is the wclk rising edge after the lclk edge, in lclk periods from 0 to 1. The readers
    start from the falling wclk edge where the rising edge lies within a quarter period of the lclk
    edge, and from the rising edge elsewhere, so the delay is 3 + phase up to three quarters of a
    period and 2 + phase above. At a quarter and at three quarters either edge may be chosen,
    and this function takes the rising edge.
    """
    phase = phase % 1.0
    falling = phase < 0.25 or phase > 0.75
    if falling and phase > 0.5:
        return 2.0 + phase
    return 3.0 + phase


# STIMULUS

def random_beat(generator):
    return [generator.getrandbits(16) for _ in range(link_model.SAMPLES_PER_BEAT)]


def periodic_stim(lines, start, valid_slots, seed, specials=()):
    """valid_slots lists the valid cycles in each period of ten, counted from `start`."""
    generator = random.Random(seed)
    stim = []
    for line in range(lines):
        valid = line >= start and (line - start) % 10 in valid_slots
        samples = random_beat(generator)
        if valid and specials:
            for index in range(len(samples)):
                if generator.random() < 0.06:
                    samples[index] = generator.choice(specials)
        stim.append((1 if valid else 0, samples if valid else [0] * link_model.SAMPLES_PER_BEAT))
    return stim


def stim_lines_until(cycle):
    """Lines whose beats are taken no later than lclk edge `cycle`."""
    return (2 * cycle) // 3


NINE_IN_TEN = tuple(range(9))
SIX_IN_TEN = (0, 1, 3, 4, 6, 8)


# KNOWN-ANSWER CASES

def case_workload(layout):
    sysref = 60
    groups = 8
    last = sysref + 1 + layout.slot * groups
    stim = periodic_stim(stim_lines_until(last), 20, NINE_IN_TEN, seed=1)
    scenario = link_model.Scenario(stim, [sysref, sysref + 6 * layout.slot],
                                   horizon=last + layout.marker_offset + layout.slot, layout=layout)
    return scenario, [(0, g) for g in range(groups)], "reset values", []


def case_fill(layout):
    sysref = 91
    groups = 4
    last = sysref + 1 + layout.slot * groups
    specials = (0x8000, 0x8000, 0x8001, 0x7FFF, 0x0000)
    stim = periodic_stim(stim_lines_until(last), 10, SIX_IN_TEN, seed=2, specials=specials)
    scenario = link_model.Scenario(stim, [sysref], horizon=last + layout.marker_offset + layout.slot, layout=layout)
    return scenario, [(0, g) for g in range(groups)], "reset values", []


CONTROL_LANE_NUMBERS = (0xA, 0x3, 0xC, 0x6, 0x5, 0x9)
CONTROL_TEST_WORDS = {2: 0x5AC3A50F96, 4: 0x3C96A5F00F}


def control_changes(layout):
    """Lanes 4 and 5 exist only above four lanes, so their settings are dropped at four."""
    lanes = range(layout.lanes)
    all_lanes = (1 << layout.lanes) - 1
    lane_numbers = sum(number << (4 * lane) for lane, number in enumerate(CONTROL_LANE_NUMBERS[:layout.lanes]))
    test_word = [CONTROL_TEST_WORDS.get(lane, 0) for lane in lanes]
    test_words = sum(2 << (2 * lane) for lane in CONTROL_TEST_WORDS if lane in lanes)
    off = sum(1 << lane for lane in (2, 5) if lane in lanes)
    zeros = sum(3 << (2 * lane) for lane in (1, 4) if lane in lanes)
    return [
        (0, 1, {"fill_code": 0x0000, "marker": 0x4B1DE5A7, "lane_number": lane_numbers}),
        (0, 3, {"link_enable": 0, "fill_code": 0x7FFF, "lane_enable": all_lanes & ~(1 << 3),
                "test_select": test_words, "test_word": test_word}),
        (0, 5, {"link_enable": 1, "lane_enable": all_lanes, "test_select": 0}),
        (0, 7, {"fill_code": 0xFFFF, "lane_enable": all_lanes & ~off, "test_select": zeros}),
    ]


def case_control(layout):
    sysref = 45
    groups = 9
    last = sysref + 1 + layout.slot * groups
    specials = (0x0000, 0x7FFF, 0x8000, 0xFFFF, 0x0001)
    stim = periodic_stim(stim_lines_until(last), 5, (0, 1, 2, 4, 5, 7, 8), seed=3, specials=specials)
    changes = control_changes(layout)
    scenario = link_model.Scenario(stim, [sysref, sysref + 6 * layout.slot], changes,
                                   horizon=last + layout.marker_offset + layout.slot, layout=layout)
    return scenario, [(0, g) for g in range(groups)], "reset values, then the commits listed", changes


def case_sysref(layout):
    first = 60
    late = first + 1 + layout.slot + 66
    realign = first + 1 + 2 * layout.slot + layout.marker_offset + 6
    groups = 3
    last = realign + 1 + layout.slot * groups
    stim = periodic_stim(stim_lines_until(last), 30, NINE_IN_TEN, seed=4)
    changes = [(0, 2, {"realign": 1})]
    scenario = link_model.Scenario(stim, [first, late, realign], changes,
                                   horizon=last + layout.marker_offset + layout.slot, layout=layout)
    group_list = [(0, 0), (0, 1), (0, 2)] + [(1, g) for g in range(groups)]
    return scenario, group_list, "reset values, then the commit listed", changes


CASES = {
    "workload": case_workload,
    "fill": case_fill,
    "control": case_control,
    "sysref": case_sysref,
}


# COMMITS

def commit_lines(model, changes):
    """Register values of every commit, written as the full staged image."""
    layout = model.layout
    lines = []
    staged = layout.reset_settings()
    for number, (epoch, group, fields) in enumerate(changes, 1):
        staged.update(fields)
        control = staged["link_enable"] | (staged["realign"] << 1) | (staged["lane_enable"] << 8)
        writes = [(0x004, control), (0x008, staged["fill_code"]), (0x00C, staged["marker"]),
                  (0x010, staged["lane_number"]), (0x014, staged["test_select"])]
        for lane in range(layout.lanes):
            word = staged["test_word"][lane]
            writes.append((0x100 + 8 * lane, word & 0xFFFFFFFF))
            writes.append((0x104 + 8 * lane, word >> 32))
        writes.append((0x018, 1))
        start = model.group_start(model.epochs[epoch], group)
        earliest = start - layout.slot + 1
        if number > 1:
            previous_epoch, previous_group, _ = changes[number - 2]
            previous = model.group_start(model.epochs[previous_epoch], previous_group) + layout.marker_offset
            earliest = max(earliest, previous + 1)
        lines.append("commit%d_group=%d:%d" % (number, epoch, group))
        lines.append("commit%d_apply_cycle=%d" % (number, start))
        lines.append("commit%d_window=%d..%d" % (number, earliest, start - 1))
        lines.append("commit%d_writes=%s" % (number, ",".join("0x%03X:0x%08X" % write for write in writes)))
    return lines


# CASE FILES

def case_words(model, group_list):
    layout = model.layout
    epoch, group = group_list[0]
    first = model.group_start(model.epochs[epoch], group) + layout.marker_offset
    epoch, group = group_list[-1]
    last = model.group_start(model.epochs[epoch], group) + layout.marker_offset + layout.slot
    return first, [model.framer_row(cycle) for cycle in range(first, last)]


def stim_text(stim):
    lines = []
    for valid, samples in stim:
        lines.append("%d" % valid + "".join("%04x" % value for value in reversed(samples)))
    return "\n".join(lines) + "\n"


def lanes_text(rows):
    return "\n".join("".join("%010x" % word for word in reversed(row)) for row in rows) + "\n"


def meta_text(name, model, group_list, registers, changes, first_cycle, rows):
    scenario = model.scenario
    latencies = []
    statuses = []
    markers = []
    reals = []
    fills = []
    discarded = []
    delivered = set(id(group) for group in model.delivered_groups())
    for key in group_list:
        group = model.groups[key]
        markers.append(str(group.marker_cycle))
        if id(group) in delivered:
            statuses.append("sent")
        elif not group.link_enabled:
            statuses.append("not_sent")
        else:
            statuses.append("cut")
        latency = group.latency() if id(group) in delivered else None
        latencies.append("-" if latency is None else str(latency))
        if group.link_enabled:
            reals.append(str(sum(group.real)))
            fills.append(str(len(group.real) - sum(group.real)))
        else:
            reals.append("0")
            fills.append("0")
        discarded.append("0" if group.link_enabled else str(len(group.samples)))
    lines = [
        "generator=%s" % GENERATOR,
        "case=%s" % name,
        "lanes=%d" % model.layout.lanes,
        "registers=%s" % registers,
        "sysref_cycle=%d" % scenario.sysref[0],
        "sysref_edges=%s" % ",".join(str(edge) for edge in scenario.sysref),
        "sysref_pulse_cycles=16",
        "stim_cycles=%d" % len(scenario.stim),
        "stim_taken_at_dclk_edge=line+1",
        "first_marker_cycle=%d" % first_cycle,
        "lane_words=%d" % len(rows),
        "groups=%d" % len(group_list),
        "group_ids=%s" % ",".join("%d:%d" % key for key in group_list),
        "group_status=%s" % ",".join(statuses),
        "group_marker_cycles=%s" % ",".join(markers),
        "first_latency_at_framer=%s" % ",".join(latencies),
        "real_samples=%s" % ",".join(reals),
        "fill_samples=%s" % ",".join(fills),
        "discarded_samples=%s" % ",".join(discarded),
        "prbs_lanes=none",
        "drop_count=%d" % model.drop_count,
        "sysref_error=%d" % int(model.sysref_error),
        "overflow=0",
        "aligned=1",
    ]
    lines.extend(commit_lines(model, changes))
    return "\n".join(lines) + "\n"


def build_case(name, layout):
    scenario, group_list, registers, changes = CASES[name](layout)
    model = link_model.LinkModel(scenario)
    first_cycle, rows = case_words(model, group_list)
    return model, {
        "stim.hex": stim_text(scenario.stim),
        "lanes.hex": lanes_text(rows),
        "meta": meta_text(name, model, group_list, registers, changes, first_cycle, rows),
    }, first_cycle, rows


def codeword_files():
    generator = random.Random(5)
    payload = [generator.getrandbits(rs_code.FIELD_BITS) for _ in range(rs_code.PAYLOAD_LENGTH)]
    codeword = rs_code.encode(payload)
    flipped = list(codeword)
    flipped[300] ^= 1 << 4
    text = lambda symbols: "\n".join("%03x" % symbol for symbol in symbols) + "\n"
    return {"rs_codeword.hex": text(codeword), "rs_codeword_flipped.hex": text(flipped)}


def expected_files(layout):
    files = {}
    for name in CASES:
        _, texts, _, _ = build_case(name, layout)
        for suffix, text in texts.items():
            files["kat_%s.%s" % (name, suffix)] = text
    files.update(codeword_files())
    return files


def write_cases(layout, directory):
    os.makedirs(directory, exist_ok=True)
    for file_name, text in expected_files(layout).items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(text)
        print("wrote %s" % os.path.join(directory, file_name))


# FIGURES

def depth_search(layout, groups=40):
    """Every 9-in-10 phase and every dclk phase of the slot, steady and from a cold start."""
    worst = {"depth": 0, "depth_from_write": 0, "latency": 0, "waiting": 0}
    where = {}
    latencies = set()
    runs = 0
    for slot_phase in range(3):
        sysref = 300 + slot_phase
        start_cycle = sysref + 1
        first_line = 2 * start_cycle // 3
        for pattern_phase in range(10):
            for source_start in [0] + list(range(first_line - 2, first_line + 2 * layout.slot // 3 + 2)):
                count = groups if source_start == 0 else 3
                last = start_cycle + layout.slot * count
                lines = stim_lines_until(last)
                stim = []
                for line in range(lines):
                    valid = line >= source_start and (line + pattern_phase) % 10 != 9
                    stim.append((int(valid), [0] * link_model.SAMPLES_PER_BEAT))
                scenario = link_model.Scenario(stim, [sysref], horizon=last, layout=layout)
                model = link_model.LinkModel(scenario, encode=False)
                runs += 1
                last_full = last - 4
                depth = max(model.occupancy(last_full))
                from_write = model.occupancy_from_write(last_full)
                label = "sysref %d, pattern phase %d, source start line %d" % (sysref, pattern_phase, source_start)
                if depth > worst["depth"]:
                    worst["depth"], where["depth"] = depth, label
                if from_write > worst["depth_from_write"]:
                    worst["depth_from_write"], where["depth_from_write"] = from_write, label
                for group in model.groups.values():
                    if not group.complete:
                        continue
                    worst["waiting"] = max(worst["waiting"], group.waiting_at_start)
                    latency = group.latency()
                    if latency is not None:
                        latencies.add(latency)
                        if latency > worst["latency"]:
                            worst["latency"], where["latency"] = latency, label
    return worst, where, sorted(latencies), runs


def random_pattern_probe(layout, patterns=60, groups=8, seed=7):
    """Legal 9-in-10 sources with irregular gaps, as a probe beyond the periodic search."""
    generator = random.Random(seed)
    worst = 0
    worst_latency = 0
    for _ in range(patterns):
        sysref = 300 + generator.randrange(3)
        last = sysref + 1 + layout.slot * groups
        lines = stim_lines_until(last)
        valid = [1] * lines
        gap = generator.randrange(10)
        while gap < lines:
            valid[gap] = 0
            gap += generator.choice((10, 10, 10, 9, 8, 5, 3, 1))
        stim = [(valid[line], [0] * link_model.SAMPLES_PER_BEAT) for line in range(lines)]
        scenario = link_model.Scenario(stim, [sysref], horizon=last, layout=layout)
        model = link_model.LinkModel(scenario, encode=False)
        worst = max(worst, max(model.occupancy(last - 4)))
        for group in model.groups.values():
            latency = group.latency() if group.complete else None
            if latency is not None:
                worst_latency = max(worst_latency, latency)
    return worst, worst_latency, patterns


def per_group(groups, lane_delay):
    values = []
    for group in groups:
        latency = group.latency(lane_delay)
        values.append("-" if latency is None else str(latency))
    return ",".join(values)


def figures(layout):
    worst, where, latencies, runs = depth_search(layout)
    probe_depth, probe_latency, probe_count = random_pattern_probe(layout)
    workload, _, _, _ = build_case("workload", layout)
    listed = set(CASES["workload"](layout)[1])
    delivered = [group for group in workload.delivered_groups() if (group.epoch, group.index) in listed]
    offered = 0.9 * link_model.SAMPLES_PER_BEAT * layout.slot / 1.5
    worst_total = int(math.ceil(latencies[-1] + LANE_DELAY_MAX))
    lines = [
        "lanes %d: %d symbols a row, %d rows a codeword, slot %d lclk, marker in Bg + %d"
        % (layout.lanes, layout.symbols_per_row, layout.rows_per_codeword, layout.slot, layout.marker_offset),
        "FIFO counting rule: a beat occupies the sample FIFO from its availability cycle floor(D + 1.5) + 1",
        "  through the lclk cycle in which the mapper takes its last sample, both included.",
        "periodic 9-in-10 search: %d runs (3 dclk phases of the slot, 10 pattern phases, "
        "steady 40-group runs and cold starts across a slot)" % runs,
        "figure fifo_depth_beats %d  (%s)" % (worst["depth"], where.get("depth")),
        "figure fifo_depth_from_write_beats %d  (held from the dclk edge after capture to the end of the take cycle; %s)"
        % (worst["depth_from_write"], where.get("depth_from_write")),
        "figure samples_waiting_at_group_start %d" % worst["waiting"],
        "irregular-gap probe: %d legal patterns, seed 7: depth %d beats, latency at framer %d"
        % (probe_count, probe_depth, probe_latency),
        "figure latency_at_framer_lclk min %d max %d  (values seen: %s; worst at %s)"
        % (latencies[0], latencies[-1], " ".join(str(value) for value in latencies), where.get("latency")),
        "figure latency_at_pins_lclk min %d max %d  (lane delay %g to %g lclk by wclk phase)"
        % (int(math.ceil(latencies[0] - 1 + LANE_DELAY_MIN)), worst_total, LANE_DELAY_MIN, LANE_DELAY_MAX),
        "latency budget: %d against the specification's %d: %s"
        % (worst_total, LATENCY_LIMIT, "met" if worst_total <= LATENCY_LIMIT else "NOT MET"),
        "figure lclk_per_group %d  (%d payload samples a group, %.1f samples a slot offered at 9 in 10, %.1f%% fill)"
        % (layout.slot, link_model.GROUP_SAMPLES, offered, 100.0 * (1 - offered / link_model.GROUP_SAMPLES)),
        "workload case latency per group at the framer: %s" % per_group(delivered, 0),
        "workload case latency per group at the pins, lane delay %g: %s"
        % (LANE_DELAY_MIN, per_group(delivered, LANE_DELAY_MIN)),
        "workload case latency per group at the pins, lane delay %g: %s"
        % (LANE_DELAY_MAX, per_group(delivered, LANE_DELAY_MAX)),
        "lane delay by wclk phase (0, 0.25, 0.5, 0.75 and 0.875 lclk): %s"
        % " ".join("%g" % lane_delay(phase) for phase in (0.0, 0.25, 0.5, 0.75, 0.875)),
    ]
    return lines


def trace(name, lane_delay, layout):
    model, _, first_cycle, rows = build_case(name, layout)
    print("# wclk cycle, lclk cycle at the framer, lane_data[%d:0]; lane delay %d lclk"
          % (layout.bus_bits - 1, lane_delay))
    for index in range(len(rows)):
        cycle = first_cycle + index
        row = model.wclk_row(cycle + lane_delay, lane_delay)
        slot = model.slot_of(cycle)
        label = "" if slot is None else "group %d:%d word %d" % (slot[0].epoch, slot[0].index, slot[1])
        print("%6d %6d %s  %s" % (cycle + lane_delay, cycle, lanes_text([row]).strip(), label))


# SELF-TEST

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def read_codeword(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_hex_rows(path, layout):
    rows = []
    with open(path) as handle:
        for line in handle:
            if len(line.strip()) != layout.bus_bits // 4:
                raise ValueError("%s: line of %d digits, %d expected" % (path, len(line.strip()), layout.bus_bits // 4))
            value = int(line, 16)
            rows.append([(value >> (link_model.WORD_BITS * lane)) & link_model.WORD_MASK
                         for lane in range(layout.lanes)])
    return rows


def check_round_trip(checks, label, model, first_cycle, rows):
    layout = model.layout
    fill_at_row = {}
    for group in model.groups.values():
        fill_at_row[group.marker_cycle - first_cycle] = group.settings["fill_code"]
    decoded = receiver.receive(rows, lambda row: fill_at_row[row])
    window = range(first_cycle, first_cycle + len(rows) - layout.slot + 1)
    delivered = [group for group in model.delivered_groups()
                 if group.marker_cycle in window
                 and all(model.framer_word(group.marker_cycle, lane) for lane in range(layout.lanes))]
    found = [entry["row"] + first_cycle for entry in decoded if entry["valid"]]
    checks.check("%s codewords decode exactly where groups are sent" % label,
                 found == [group.marker_cycle for group in delivered], "decoded at %s" % found)
    stim = model.scenario.stim
    same = True
    for entry, group in zip([entry for entry in decoded if entry["valid"]], delivered):
        sent = [link_model.escape(stim[line][1][index], group.settings["fill_code"])
                for line, index in (source for source in group.sources if source)]
        if entry["samples"] != sent or entry["count"] != group.index & 0xF:
            same = False
    checks.check("%s samples back from lanes" % label, same and len(delivered) > 0)


# The specification's numbers for each lane count: symbols a row, rows a codeword, slot,
# marker offset, data words, payload symbols of the first chunk, samples needed at position 0.
SPECIFIED_LAYOUT = {
    4: (16, 33, 133, 137, 132, 2, 2),
    6: (24, 22, 89, 93, 88, 10, 7),
}


def check_layout(checks, layout):
    label = "lanes %d" % layout.lanes
    derived = (layout.symbols_per_row, layout.rows_per_codeword, layout.slot, layout.marker_offset,
               layout.data_words, layout.first_chunk_symbols, layout.samples_needed[0])
    specified = SPECIFIED_LAYOUT.get(layout.lanes)
    checks.check("%s constants match the specification" % label, derived == specified,
                 "derived %s, specified %s" % (derived, specified))
    needed = layout.samples_needed
    checks.check("%s group takes %d samples" % (label, link_model.GROUP_SAMPLES),
                 sum(needed) == link_model.GROUP_SAMPLES)
    checks.check("%s idle position %d takes none" % (label, layout.positions),
                 len(needed) == layout.slot and needed[-1] == 0)
    if specified:
        row, rows, _, _, _, first, _ = specified
        sizes = [first] + [row] * (rows - 1)
        ends = [0] + [layout.chunk_end_bits(position) for position in range(layout.positions)]
        chunks = [(later - earlier) // rs_code.FIELD_BITS for earlier, later in zip(ends, ends[1:])]
        checks.check("%s chunks of %d and %d symbols" % (label, first, row), chunks == sizes * link_model.CODEWORDS,
                     "chunks %s" % chunks[:rows])


def check_cases(checks, layout, cases_dir):
    """Round trip of every case; with a folder, the files there must match a fresh generation."""
    label = "lanes %d" % layout.lanes
    if cases_dir is not None:
        expected = expected_files(layout)
        for file_name, text in sorted(expected.items()):
            path = os.path.join(cases_dir, file_name)
            on_disk = open(path).read() if os.path.exists(path) else None
            checks.check("%s matches the generator at %d lanes" % (path, layout.lanes), on_disk == text)
    for name in CASES:
        model, _, first_cycle, rows = build_case(name, layout)
        if cases_dir is not None:
            path = os.path.join(cases_dir, "kat_%s.lanes.hex" % name)
            try:
                file_rows = read_hex_rows(path, layout)
            except (OSError, ValueError) as error:
                checks.check("%s lanes file readable" % path, False, str(error))
                file_rows = []
            checks.check("%s lanes file rows" % name, file_rows == rows)
            rows = file_rows
        check_round_trip(checks, "%s %s" % (label, name), model, first_cycle, rows)

    workload, _, _, _ = build_case("workload", layout)
    delivered = workload.delivered_groups()
    sources = [source for group in delivered for source in group.sources if source]
    accepted = [(beat.line, index) for beat in workload.beats for index in range(link_model.SAMPLES_PER_BEAT)]
    checks.check("%s workload loses no accepted sample" % label, sources == accepted[:len(sources)])
    markers = [group.marker_cycle for group in delivered]
    checks.check("%s one group per %d lclk" % (label, layout.slot),
                 len(markers) > 1 and all(later - earlier == layout.slot for earlier, later in zip(markers, markers[1:])))
    control, _, _, _ = build_case("control", layout)
    offered = sum(valid for valid, _ in control.scenario.stim)
    accept_start = 2 * (control.epochs[0].start + link_model.ACCEPT_EDGE)
    in_sent_window = all(
        control.scenario.settings_for(0, (3 * beat.edge - accept_start - 1) // (2 * layout.slot))["link_enable"]
        for beat in control.beats)
    checks.check("%s control accepts beats only for groups sent, counts the rest" % label,
                 in_sent_window and offered - len(control.beats) == control.drop_count,
                 "offered %d accepted %d dropped %d" % (offered, len(control.beats), control.drop_count))


def check_figures(checks, layout):
    label = "lanes %d" % layout.lanes
    worst, _, latencies, _ = depth_search(layout)
    checks.check("%s sample FIFO depth %d within %d entries" % (label, worst["depth"], FIFO_ENTRIES),
                 worst["depth"] <= FIFO_ENTRIES)
    total = int(math.ceil(latencies[-1] + LANE_DELAY_MAX))
    checks.check("%s latency %d <= %d at a lane delay of %g" % (label, total, LATENCY_LIMIT, LANE_DELAY_MAX),
                 total <= LATENCY_LIMIT)


def self_test(codeword_path, layout, cases_dir):
    checks = Checks()

    # FIELD AND CODE
    roots = [rs_code.alpha_power(i) for i in range(rs_code.PARITY_LENGTH)]
    value_at = lambda x: _evaluate(rs_code.GENERATOR, x)
    checks.check("generator roots alpha^0..alpha^13", all(value_at(root) == 0 for root in roots))
    generator = random.Random(11)
    good = True
    detected = True
    for _ in range(20):
        payload = [generator.getrandbits(10) for _ in range(rs_code.PAYLOAD_LENGTH)]
        codeword = rs_code.encode(payload)
        good &= rs_code.is_codeword(codeword) and codeword[:rs_code.PAYLOAD_LENGTH] == payload
        codeword[generator.randrange(rs_code.CODE_LENGTH)] ^= 1 << generator.randrange(10)
        detected &= not rs_code.is_codeword(codeword)
    checks.check("encoder output has zero syndromes", good)
    checks.check("single bit error gives nonzero syndromes", detected)
    codeword = read_codeword(codeword_path)
    syndrome = rs_code.syndromes(codeword)
    checks.check("codeword file %s has zero syndromes" % codeword_path, not any(syndrome),
                 "syndromes %s" % " ".join("%03x" % value for value in syndrome))

    # MAPPER RULES
    escapes = [(0x8000, 0x8000, 0x8001), (0x0000, 0x0000, 0x0001), (0x7FFF, 0x7FFF, 0x7FFE),
               (0xFFFF, 0xFFFF, 0x0000), (0x1234, 0x8000, 0x1234)]
    checks.check("fill escape toward zero",
                 all(link_model.escape(value, fill) == result for value, fill, result in escapes))
    checks.check("availability floor(D + 1.5) + 1",
                 [link_model.availability_cycle(edge) for edge in range(4)] == [2, 4, 5, 7])

    # PRBS31
    words = link_model.prbs_words(64)
    checks.check("PRBS31 first word from the all-ones state", words[0] == 0xFFFFFFFE00)
    checks.check("PRBS31 recurrence holds", link_model.prbs_check(words) == 0)
    words[20] ^= 1 << 17
    checks.check("PRBS31 check finds a flipped bit", link_model.prbs_check(words) > 0)

    # EACH LANE COUNT
    # The case files are kept for the design's lane count. The second lane count is generated in
    # memory only, so its cases are checked by the round trip and not against files.
    runs = [(layout, cases_dir)]
    second = SECOND_LANES.get(layout.lanes, link_model.DEFAULT_LANES)
    if second != layout.lanes:
        runs.append((link_model.Layout(second), None))
    for each, directory in runs:
        check_layout(checks, each)
        check_cases(checks, each, directory)
        check_figures(checks, each)

    checks.check("lane delay by wclk phase: 3 + phase up to three quarters, 2 + phase above, continuous at 0",
                 [lane_delay(phase) for phase in (0.0, 0.1, 0.5, 0.74, 0.76, 0.9)] == [3.0, 3.1, 3.5, 3.74, 2.76, 2.9]
                 and abs(lane_delay(0.999) + 1.0 - lane_delay(1.0) - 1.0) < 0.01)
    print("self-test: %d passed, %d failed" % (checks.passed, checks.failed))
    return checks.failed == 0


def _evaluate(poly, point):
    value = 0
    for coefficient in poly:
        value = rs_code.gf_mul(value, point) ^ coefficient
    return value


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Terrace-JTX reference model")
    parser.add_argument("--lanes", type=int, default=link_model.DEFAULT_LANES)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--codeword", default=os.path.join(CASES_DIR, "rs_codeword.hex"),
                        help="codeword file for the self-test syndrome check")
    parser.add_argument("--cases-dir", default=CASES_DIR, help="folder of the known-answer files")
    parser.add_argument("--write-cases", action="store_true")
    parser.add_argument("--figures", action="store_true")
    parser.add_argument("--lane-delay", type=int, default=3, help="whole lclk cycles of lane FIFO delay for --trace")
    parser.add_argument("--trace", choices=sorted(CASES), help="print the lane words of a case per wclk cycle")
    arguments = parser.parse_args()
    layout = link_model.Layout(arguments.lanes)

    if arguments.write_cases:
        write_cases(layout, arguments.cases_dir)
    if arguments.figures:
        print("\n".join(figures(layout)))
    if arguments.trace:
        trace(arguments.trace, arguments.lane_delay, layout)
    if arguments.self_test:
        return 0 if self_test(arguments.codeword, layout, arguments.cases_dir) else 1
    if not (arguments.write_cases or arguments.figures or arguments.trace):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
