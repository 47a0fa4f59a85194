#!/usr/bin/env python3
"""Write the testbench runs to tests/cases/ from the reference model."""

import argparse
import os
import random
import re
import shutil
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cre_tables as tables
from cre_model import NSLICE, Beat, CandidateSet, CreModel, Descriptor, LogMerge, split_tiles

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
USED_CONTEXTS = tables.check_tables()
BIAS_CHOICES = [0.03, 0.08, 0.15, 0.3, 0.5, 0.7, 0.85, 0.92, 0.97]
BYPASS_WEIGHTS = [55, 20, 12, 8, 5]


def package_ncand(path=os.path.join(ROOT, "rtl", "cre_pkg.sv")):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+NCAND\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError(f"no NCAND in {path}")
    return int(match.group(1))


@dataclass
class Run:
    name: str
    note: str
    descriptors: list = field(default_factory=list)
    bins: list = field(default_factory=lambda: [[] for _ in range(NSLICE)])
    cand_writes: list = field(default_factory=list)
    merge_rows: int = 0
    phases: list = field(default_factory=lambda: [0])

    def picture(self, number, slices, tiles_of, rng=None, tiles_field=None):
        """Add one picture: a descriptor per slice entry and that slice's tile of bins."""
        for position, slice_field in enumerate(slices):
            first = position == 0
            reserved = rng.getrandbits(32) if rng else 0
            if first:
                count = len(slices) if tiles_field is None else tiles_field
                desc = Descriptor(slice_field, True, count, number, reserved)
            else:
                # tiles and picture are ignored on a tile that is not first
                junk_tiles = rng.getrandbits(8) if rng else 0
                junk_picture = rng.getrandbits(16) if rng else 0
                desc = Descriptor(slice_field, False, junk_tiles, junk_picture, reserved)
            self.descriptors.append(desc.word())
            slice_index = slice_field - NSLICE if slice_field >= NSLICE else slice_field
            self.bins[slice_index].extend(tiles_of(slice_index, position))

    def write_set(self, cset):
        self.cand_writes.append((len(self.descriptors), cset.word()))

    def new_phase(self):
        """Start a phase: the bench waits for the block to go idle, checks and clears the counters."""
        self.phases.append(len(self.descriptors))


# Bin sources

class ContextSource:
    """Context-coded bins with skewed contexts, runs and distance-2 repeats."""

    def __init__(self, rng, contexts=None, repeat=0.22, distance_two=0.12):
        self.rng = rng
        self.contexts = list(contexts if contexts is not None else range(USED_CONTEXTS))
        rng.shuffle(self.contexts)
        self.weights = [1.0 / (rank + 1) ** 1.1 for rank in range(len(self.contexts))]
        self.bias = {ctx: rng.choice(BIAS_CHOICES) for ctx in self.contexts}
        self.repeat = repeat
        self.distance_two = distance_two
        self.history = []

    def bin(self, ctx):
        return int(self.rng.random() < self.bias.setdefault(ctx, self.rng.choice(BIAS_CHOICES)))

    def next_context(self):
        draw = self.rng.random()
        if self.history and draw < self.repeat:
            ctx = self.history[-1]
        elif len(self.history) >= 2 and draw < self.repeat + self.distance_two:
            ctx = self.history[-2]
        else:
            ctx = self.rng.choices(self.contexts, self.weights)[0]
        self.history = (self.history + [ctx])[-2:]
        return ctx

    def bypass(self):
        return self.rng.choices(range(5), BYPASS_WEIGHTS)[0]

    def coded_beat(self):
        ctx = self.next_context()
        return Beat(ctx, self.bin(ctx), True, self.bypass())

    def bypass_beat(self, junk=False):
        # ctx and bin of a beat without a coded bin are ignored
        ctx = self.rng.getrandbits(8) if junk else 0
        value = self.rng.getrandbits(1) if junk else 0
        return Beat(ctx, value, False, self.rng.randint(1, 7 if junk else 4))


def mark_ctus(beats, ctu_lengths):
    """Set tuser at the end of every CTU and tlast on the last beat."""
    marked = []
    position = 0
    for length in ctu_lengths:
        for offset in range(length):
            beat = beats[position + offset]
            marked.append(Beat(beat.ctx, beat.bin, beat.coded, beat.bypass,
                               offset == length - 1, False, beat.reserved))
        position += length
    last = marked[-1]
    marked[-1] = Beat(last.ctx, last.bin, last.coded, last.bypass, last.tuser, True, last.reserved)
    return marked


def ctu_split(rng, total, low, high):
    lengths = []
    while sum(lengths) < total:
        lengths.append(min(rng.randint(low, high), total - sum(lengths)))
    return lengths


def traffic_tile(source, beats, ctu_low, ctu_high, bypass_only=0.0, junk=False):
    rng = source.rng
    body = []
    for _ in range(beats):
        if rng.random() < bypass_only:
            body.append(source.bypass_beat(junk))
        else:
            body.append(source.coded_beat())
    return mark_ctus(body, ctu_split(rng, beats, ctu_low, ctu_high))


def without_stalls(beats):
    """Give every coded bin that the stall rule would hold the context of the bin before it."""
    result = []
    for beat in beats:
        if beat.coded and len(result) >= 2:
            one_ahead, two_ahead = result[-1], result[-2]
            if (two_ahead.coded and two_ahead.ctx == beat.ctx
                    and one_ahead.coded and one_ahead.ctx != beat.ctx):
                beat = replace(beat, ctx=one_ahead.ctx)
        result.append(beat)
    return result


def coded_tile(source, ctu_lengths):
    """A tile in which every beat carries a coded bin and none is stalled."""
    body = without_stalls([source.coded_beat() for _ in range(sum(ctu_lengths))])
    return mark_ctus(body, ctu_lengths)


def slice_pairs(count=NSLICE):
    """Slices in an order in which every ordered pair, repeats included, follows once."""
    sequence = []

    # de Bruijn sequence of order 2, from its Lyndon words
    def extend(t, p, word):
        if t > 2:
            if 2 % p == 0:
                sequence.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p, word)
        for symbol in range(word[t - p] + 1, count):
            word[t] = symbol
            extend(t + 1, t, word)

    extend(1, 1, [0] * 3)
    return sequence + sequence[:1]


# Rough tile timing of the design, used only to space tile ends apart.
LOAD_CYCLES = 262
FILL_CYCLES = 4
DESC_AHEAD = 2


def spaced_lengths(slices, gap, fixed=None):
    """Bin counts that make the tiles end in the order given, gap cycles apart.

    A slice keeps at most DESC_AHEAD tiles waiting, so a descriptor waits for
    the tile DESC_AHEAD places before it on its slice to start its load, and
    a tile loads once the slice's previous tile has finished its bins.
    """
    fixed = fixed or {}
    lengths = []
    arrival = 0
    last_end = -gap
    ends = {}
    starts = {}
    for index, k in enumerate(slices):
        arrival += 1
        earlier = starts.get(k, [])
        if len(earlier) >= DESC_AHEAD:
            arrival = max(arrival, earlier[-DESC_AHEAD] + 1)
        load_start = max(arrival + 2, ends.get(k, 0) + 1)
        bin_start = load_start + LOAD_CYCLES
        if index in fixed:
            length = fixed[index]
        else:
            length = max(1, last_end + gap - bin_start - FILL_CYCLES)
        end = bin_start + length + FILL_CYCLES
        lengths.append(length)
        starts.setdefault(k, []).append(load_start)
        ends[k] = end
        last_end = end
    return lengths


# Runs

def run_workload(ncand):
    rng = random.Random(1101)
    run = Run("workload", "sustained workload, every beat coded, six equal tiles ending together, two pictures, "
                          "then a picture in which about every third bin reuses the context of the bin two "
                          "places earlier, with a bin of another context between")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    for number in (0x0010, 0x0011):
        run.picture(number, list(range(NSLICE)),
                    lambda k, _: traffic_tile(sources[k], 2000, 16, 96))

    # The base revision stalls on every such reuse and the ECO revision on none.
    run.new_phase()
    reuse = [ContextSource(random.Random(rng.getrandbits(32)), repeat=0.1, distance_two=0.45)
             for _ in range(NSLICE)]
    run.picture(0x0012, list(range(NSLICE)), lambda k, _: traffic_tile(reuse[k], 1500, 16, 96))
    return run


def run_shortctu(ncand):
    rng = random.Random(1102)
    run = Run("shortctu", "six busy slices with about three beats per CTU, tiles of 700 and 300 CTUs "
                          "(log bound), two pictures")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    for number, ctus in ((0x0020, 700), (0x0021, 300)):
        run.picture(number, list(range(NSLICE)),
                    lambda k, _, ctus=ctus: traffic_tile(sources[k], 3 * ctus, 2, 4))
    return run


def run_backpressure(ncand):
    rng = random.Random(1103)
    run = Run("backpressure", "normal traffic for random holds of the outputs, three pictures, then a result "
                              "held on m_res: a picture of one tile of 30 coded beats on slice 2, and eight one-tile "
                              "pictures on slices 0 to 5, 0 and 1 offered back to back")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    layout = [(0x0030, [0, 1, 2, 3, 4, 5], 250), (0x0031, [2, 3, 4, 5], 300), (0x0032, [5, 4, 3, 2, 1, 0], 200)]
    for number, slices, beats in layout:
        run.picture(number, slices,
                    lambda k, _, beats=beats: traffic_tile(sources[k], beats + rng.randint(-40, 40), 4, 20, 0.1, True),
                    rng)

    # held result, one phase for each of its two parts
    run.new_phase()
    run.picture(0x0700, [2], lambda k, _: coded_tile(sources[k], [8, 8, 8, 6]))
    run.new_phase()
    for position, k in enumerate([0, 1, 2, 3, 4, 5, 0, 1]):
        run.picture(0x0701 + position, [k], lambda k, _: traffic_tile(sources[k], 10, 3, 5))
    return run


HAZARD_PATTERNS = [
    "XX", "XXX", "XYX", "XYXY", "XYXYX", "XYZX", "XXYX", "XYYX", "XYXX",
    "XbX", "XbbX", "XbYX", "XYbX", "XeX", "XbXYX", "XYeX", "XjX", "XYjX",
]


def hazard_tile(rng, source, lead_ctx=None):
    """Every hazard pattern with X in both halves and Y in the same or other half.

    b is a bypass-only beat, e the empty beat and j a bypass-only beat whose
    ignored ctx field equals X.
    """
    body = []
    if lead_ctx is not None:
        body.append(Beat(lead_ctx, source.bin(lead_ctx), True, 0))
    combos = [(half_x, half_y) for half_x in (0, 1) for half_y in (0, 1)]
    for pattern in HAZARD_PATTERNS:
        for half_x, half_y in combos:
            x = 128 * half_x + rng.randrange(128)
            y = 128 * half_y + rng.randrange(128)
            z = rng.randrange(256)
            while y == x:
                y = 128 * half_y + rng.randrange(128)
            while z in (x, y):
                z = rng.randrange(256)
            for symbol in pattern:
                if symbol in "XYZ":
                    ctx = {"X": x, "Y": y, "Z": z}[symbol]
                    body.append(Beat(ctx, source.bin(ctx), True, rng.choices(range(5), BYPASS_WEIGHTS)[0]))
                elif symbol == "b":
                    body.append(Beat(0, 0, False, rng.randint(1, 4)))
                elif symbol == "e":
                    body.append(Beat(0, 0, False, 0))
                else:
                    body.append(Beat(x, rng.getrandbits(1), False, rng.randint(0, 4)))
    return mark_ctus(body, ctu_split(rng, len(body), 3, 12))


def run_hazards(ncand):
    rng = random.Random(1104)
    run = Run("hazards", "every hazard pattern in every slice, both context halves, two tiles a slice")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    first_tiles = {}

    def first(k, _):
        tile = hazard_tile(rng, sources[k])
        first_tiles[k] = tile
        return tile

    def second(k, _):
        # the tile starts with the context that ended the tile before
        last_coded = [beat.ctx for beat in first_tiles[k] if beat.coded][-1]
        return hazard_tile(rng, sources[k], last_coded)

    run.picture(0x0040, list(range(NSLICE)), first, rng)
    run.picture(0x0041, list(range(NSLICE)), second, rng)
    return run


def run_sizes(ncand):
    rng = random.Random(1105)
    run = Run("sizes", "tiles of 256 and 300 CTUs, of one CTU and of one beat, CTUs of one empty beat "
                       "and of up to 15,000 beats")
    source = ContextSource(random.Random(rng.getrandbits(32)))
    end = Beat(0, 0, False, 0, False, True)

    def ctus_tile(lengths, bypass_only=0.05):
        body = [source.bypass_beat(True) if rng.random() < bypass_only else source.coded_beat()
                for _ in range(sum(lengths))]
        return mark_ctus(body, lengths)

    def with_empty_ctus(lengths):
        tile = ctus_tile(lengths)
        result = []
        for beat in tile:
            result.append(beat)
            if beat.tuser and not beat.tlast and rng.random() < 0.2:
                result.append(Beat(0, 0, False, 0, True, False))
        return result

    picture_one = {
        0: lambda: ctus_tile([rng.randint(1, 4) for _ in range(256)]),
        1: lambda: ctus_tile([rng.randint(1, 4) for _ in range(300)]),
        2: lambda: ctus_tile([400]),
        3: lambda: [Beat(5, 1, True, 2, False, True)],
        4: lambda: [end],
        5: lambda: [Beat(0xA5, 1, False, 3, True, True)],
    }
    picture_two = {
        0: lambda: with_empty_ctus([rng.randint(2, 10) for _ in range(60)]),
        1: lambda: [Beat(140, 0, True, 0, True, True)],
        2: lambda: ctus_tile([1] * 256, 0.0),
        3: lambda: ctus_tile([100]),
        4: lambda: [Beat(7, 0, False, 7, False, True, 5)],
        5: lambda: ctus_tile([rng.randint(1, 4) for _ in range(256)]),
    }
    # CTUs of 4,000 to 15,000 beats, each beat with four bypass bins (written
    # as 4 to 7), spread the CTU estimates and tile totals over bits 22 to 24
    # and take the picture sums past bit 25.
    def long_ctu_tile(k):
        lengths = [4000 + 2200 * k, rng.randint(200, 600), rng.randint(200, 600)]
        rng.shuffle(lengths)
        body = []
        for _ in range(sum(lengths)):
            ctx = rng.randrange(256)
            body.append(Beat(ctx, rng.getrandbits(1), True, rng.randint(4, 7)))
        return mark_ctus(body, lengths)

    run.picture(0x0050, list(range(NSLICE)), lambda k, _: picture_one[k](), rng)
    run.picture(0x0051, list(range(NSLICE)), lambda k, _: picture_two[k](), rng)
    run.picture(0x0052, list(range(NSLICE)), lambda k, _: long_ctu_tile(k), rng)
    return run


def run_order(ncand):
    rng = random.Random(1106)
    run = Run("order", "pictures finishing out of order, a held third picture, 1 and 8 tiles, a bad slice "
                       "number, malformed descriptors and tile totals arriving alone after every slice")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]

    def tile(length):
        return lambda k, _: traffic_tile(sources[k], length, 6, 30, 0.05)

    def loose(slice_field, length, first=False, tiles=0, number=0):
        # a descriptor written out by hand, with junk in the fields that it may not use
        if first:
            desc = Descriptor(slice_field, True, tiles, number, rng.getrandbits(32))
        else:
            desc = Descriptor(slice_field, False, rng.getrandbits(8), rng.getrandbits(16), rng.getrandbits(32))
        run.descriptors.append(desc.word())
        k = slice_field - NSLICE if slice_field >= NSLICE else slice_field
        run.bins[k].extend(tile(length)(k, 0))

    # A tile that is not first, straight after reset, opens picture 0 of one
    # tile. The train behind it ends one tile at a time, so that the totals of
    # each slice reach the reduction alone after those of every slice.
    loose(5, 20)
    train = slice_pairs()
    lengths = spaced_lengths([5] + train, 48, {0: 20})[1:]
    run.descriptors.append(Descriptor(train[0], True, len(train), 0x0108).word())
    for position, k in enumerate(train):
        if position > 0:
            run.descriptors.append(Descriptor(k, False).word())
        run.bins[k].extend(coded_tile(sources[k], ctu_split(rng, lengths[position], 4, 24)))

    run.picture(0x0100, [0, 1, 2, 3, 4, 5], lambda k, _: tile(1500 if k == 0 else 100)(k, _), rng)
    run.picture(0x0101, [1, 2, 3, 4, 5], tile(100), rng)
    run.picture(0x0102, [2], tile(100), rng, tiles_field=0)
    run.picture(0xFFFF, [3, 0, 7, 2, 3, 4, 5, 1], tile(100), rng)
    run.picture(0x0007, [5], tile(100), rng)

    # a tile that is not first after a complete picture opens picture 0
    loose(3, 80)

    # first tiles that close the newest picture short of its count
    loose(1, 90, True, 5, 0x0110)
    loose(4, 60)
    loose(2, 70, True, 2, 0x0111)
    loose(3, 50)
    loose(0, 120, True, 200, 0x0112)
    loose(5, 40, True, 1, 0x0113)

    # and once more with a bad slice number
    loose(6, 30)
    return run


def run_candset(ncand):
    rng = random.Random(1107)
    run = Run("candset", "candidate-set writes during traffic and sets at the ends of their ranges")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]

    def tile(k, _):
        return traffic_tile(sources[k], 150 + rng.randint(-20, 20), 8, 24, 0.05)

    def picture(number, slices, write_first=None, write_second=None):
        if write_first:
            run.write_set(write_first)
        run.descriptors.append(Descriptor(slices[0], True, len(slices), number).word())
        run.bins[slices[0]].extend(tile(slices[0], 0))
        for position, k in enumerate(slices[1:]):
            if write_second and position == 0:
                run.write_set(write_second)
            run.descriptors.append(Descriptor(k, False).word())
            run.bins[k].extend(tile(k, position + 1))

    picture(0x0200, [0, 1, 2], CandidateSet(0, 3, 0, 7), CandidateSet(2, 0, 51, 0))
    picture(0x0201, [3, 4, 5])
    picture(0x0202, [1, 2], CandidateSet(3, 1, 63, 7))
    picture(0x0203, [4, 0, 5])
    picture(0x0204, [2, 3, 4], CandidateSet(1, 2, 51, 3), CandidateSet(0, 0, 0, 0))
    picture(0x0205, [5, 1], CandidateSet(3, 3, 10, 5))
    return run


# Tiles a slice in the long part of the counters run, past bit 11 of the
# 16-bit tile counter, and tiles a picture there (42 rounds of six slices)
LONG_TILES = 2100
LONG_ROUNDS = 42

# Beats of the opening tile of the counters run, long enough for the bench's
# reads of every slice's BINS and SPAN while they count
STEADY_BEATS = 1500


def run_counters(ncand):
    rng = random.Random(1108)
    run = Run("counters", "a tile of coded beats without stalls in every slice, read while its counters count, "
                          "then traffic with stalls and bypass-only beats for the counter checks, then 2,100 "
                          "tiles of one coded beat in every slice for the upper bits of the tile counters")

    # The opening tile draws from its own generators, so the rest of the run
    # is the same as without it.
    steady = [ContextSource(random.Random(1109 + k)) for k in range(NSLICE)]
    run.picture(0x02FF, list(range(NSLICE)),
                lambda k, _: coded_tile(steady[k], ctu_split(steady[k].rng, STEADY_BEATS, 16, 96)))

    sources = [ContextSource(random.Random(rng.getrandbits(32)), repeat=0.15, distance_two=0.25)
               for _ in range(NSLICE)]
    for number in (0x0300, 0x0301):
        run.picture(number, list(range(NSLICE)),
                    lambda k, _: traffic_tile(sources[k], 200, 8, 40, 0.08), rng)

    # Every tile needs a context load of 256 cycles, so this part takes about
    # 2,100 x 262 cycles, with the six slices loading together.
    for picture in range(LONG_TILES // LONG_ROUNDS):
        slices = list(range(NSLICE)) * LONG_ROUNDS
        run.picture(0x0310 + picture, slices,
                    lambda k, _: [replace(sources[k].coded_beat(), bypass=0, tlast=True)], rng)
    return run


def run_reset(ncand):
    rng = random.Random(1109)
    run = Run("reset", "short traffic replayed after a reset in mid-traffic, each tile opening with four "
                       "CTUs of one coded beat")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]

    # The bench holds the bins until every slice has loaded its contexts, so
    # the four one-beat CTUs of all six slices reach the log merge together.
    run.merge_rows = 4

    def tile(k, _):
        opening = without_stalls([sources[k].coded_beat() for _ in range(run.merge_rows)])
        rest = [sources[k].coded_beat() for _ in range(40)]
        return mark_ctus(opening + rest, [1] * run.merge_rows + ctu_split(rng, 40, 5, 15))

    run.picture(0x0400, list(range(NSLICE)), tile)
    return run


def run_regs(ncand):
    rng = random.Random(1110)
    run = Run("regs", "one small picture of six equal tiles for the register tests, slice 0 last")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    run.picture(0x0500, [1, 2, 3, 4, 5, 0], lambda k, _: traffic_tile(sources[k], 10, 3, 5))
    return run


def run_logfull(ncand):
    rng = random.Random(1111)
    run = Run("logfull", "one tile a slice of 450 short CTUs, every beat coded and none stalled, for a slow m_log")
    sources = [ContextSource(random.Random(rng.getrandbits(32))) for _ in range(NSLICE)]
    run.picture(0x0600, list(range(NSLICE)),
                lambda k, _: coded_tile(sources[k], [rng.randint(1, 3) for _ in range(450)]))
    return run


RUNS = [run_workload, run_shortctu, run_backpressure, run_hazards, run_sizes,
        run_order, run_candset, run_counters, run_reset, run_regs, run_logfull]


def build_runs(ncand):
    return [make(ncand) for make in RUNS]


# Files

def write_hex(path, words, digits):
    if len(words) >= 16 ** digits:
        raise ValueError(f"{path}: {len(words)} entries do not fit the count line")
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_run(folder, run, outputs):
    """Write a run's files from the outputs of its phases."""
    os.makedirs(folder, exist_ok=True)
    final = outputs[-1]
    write_hex(os.path.join(folder, "desc.hex"), run.descriptors, 16)
    for k in range(NSLICE):
        write_hex(os.path.join(folder, f"bins{k}.hex"), [beat.file_word() for beat in run.bins[k]], 5)
        write_hex(os.path.join(folder, f"log{k}.hex"), [row.file_word() for row in final.log_rows[k]], 20)
    write_hex(os.path.join(folder, "cand.hex"), [(d << 16) | value for d, value in run.cand_writes], 8)
    result_beats = [beat for output in outputs for result in output.result_beats for beat in result]
    write_hex(os.path.join(folder, "res.hex"), result_beats, 32)
    counts = []
    bounds = run.phases + [len(run.descriptors)]
    for phase, output in enumerate(outputs):
        counts.append(bounds[phase + 1] - bounds[phase])
        for k in range(NSLICE):
            counts += [output.counters["bins"][k], output.counters["tiles"][k],
                       output.counters["stalls"][k], output.counters["span_min"][k]]
        counts.append(output.counters["pictures"])
    write_hex(os.path.join(folder, "count.hex"), counts, 8)
    if run.merge_rows:
        order = LogMerge().drain([run.merge_rows] * NSLICE)
        write_hex(os.path.join(folder, "merge.hex"), order, 2)


def simulate(run, ncand, revision=0):
    """Outputs of each phase of a run, with the counters cleared between phases."""
    model = CreModel(ncand, revision)
    tiles = [split_tiles([Beat.from_file_word(beat.file_word()) for beat in run.bins[k]]) for k in range(NSLICE)]
    taken = [0] * NSLICE
    bounds = run.phases + [len(run.descriptors)]
    outputs = []
    for phase in range(len(run.phases)):
        if phase > 0:
            model.clear_counters()
        descriptors = run.descriptors[bounds[phase]:bounds[phase + 1]]
        counts = [0] * NSLICE
        for word in descriptors:
            counts[Descriptor.decode(word).slice % NSLICE] += 1
        bins = [[beat for tile in tiles[k][taken[k]:taken[k] + counts[k]] for beat in tile] for k in range(NSLICE)]
        taken = [taken[k] + counts[k] for k in range(NSLICE)]
        writes = [(d - bounds[phase], value) for d, value in run.cand_writes
                  if bounds[phase] <= d < bounds[phase + 1] or (phase == len(run.phases) - 1 and d >= bounds[-1])]
        outputs.append(model.run(descriptors, bins, writes))
    return outputs


def check_revisions(run, base, eco):
    """The ECO revision gives the base's bits and CTU rows, no stall and a span shorter by the stalls."""
    if [o.result_beats for o in base] != [o.result_beats for o in eco] or base[-1].log_rows != eco[-1].log_rows:
        raise RuntimeError(f"{run.name}: the revisions differ in results or CTU rows")
    for phase, (b, e) in enumerate(zip(base, eco)):
        for name in ("bins", "tiles", "pictures"):
            if b.counters[name] != e.counters[name]:
                raise RuntimeError(f"{run.name} phase {phase}: the revisions differ in {name}")
        if any(e.counters["stalls"]):
            raise RuntimeError(f"{run.name} phase {phase}: stalls in the ECO revision")
        for k in range(NSLICE):
            if e.counters["span_min"][k] != b.counters["span_min"][k] - b.counters["stalls"][k]:
                raise RuntimeError(f"{run.name} phase {phase}: slice {k} span not shorter by the base stalls")


README_HEAD = """\
Test cases
==========

This folder is generated by ``model/gen_cases.py`` from the reference model
(``python3 model/gen_cases.py``) and must not be edited by hand. The seeds are
fixed, so a second run writes the same files.

Every run has a folder of hex files that the testbench reads with
``$readmemh``. The first line of every file is the number of entries, in hex
and as wide as the entries, and the entries follow one a line.

============  ======  ========================================================
file          digits  entry
============  ======  ========================================================
desc.hex      16      tile descriptor, in the order offered on ``s_desc``
binsK.hex     5       bin beat of slice K: bit 17 ``tlast``, bit 16 ``tuser``,
                      bits 15:0 ``tdata``
cand.hex      8       bits 31:16 descriptor index d, bits 15:0 the value that
                      is written to ``CAND_SET`` before descriptor d is offered
res.hex       32      expected ``m_res`` beats, results in picture order
logK.hex      20      expected CTU-log rows of slice K: bit 77 ``tlast``,
                      bits 76:64 CTU number, bits 63:0 ``m_log_tdata``
count.hex     8       for each phase the number of its descriptors, for
                      each slice ``BINS``, ``TILES``, ``STALLS`` of the base
                      revision and the minimum span, then ``PICTURES``
merge.hex     2       slice of each of the first ``m_log`` rows after a reset,
                      when every slice offers its first rows at once
============  ======  ========================================================

A run has one phase, or more where the bench waits for the block to go idle,
checks the counters and clears them before it offers the next descriptors.
The counters in ``count.hex`` count from the start of their phase.

The minimum span of a slice is the sum over its tiles of the beats from the
tile's first context-coded bin to its last, and the base-revision stalls. It
is the ``SPAN`` counter of a run whose input never runs empty and whose
outputs are never held. For the ECO revision the stalls are 0 and the span is
smaller by the same amount, and the generator checks that the model gives
exactly that, with the same results and CTU rows, in both revisions. Where
every beat carries a context-coded bin (as in ``workload``), the beats equal
``BINS``, so ``100 * BINS / (SPAN - STALLS)`` is 100 at the minimum span, and
``100 * BINS / SPAN`` is 100 in the ECO revision.

A case that writes ``CAND_SET`` waits for the write response before it offers
descriptor d. The set applies to the first picture that starts at or after d.

Where a case has ``merge.hex``, the bench offers the bins only once every
slice has loaded its contexts, so the one-beat CTUs that open each tile reach
the log merge in one cycle. The file gives the order of the merge's round
robin from its reset value.

Runs
----

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    ncand = package_ncand()
    runs = build_runs(ncand)
    for run in runs:
        folder = os.path.join(args.out, run.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    lines = []
    total_beats = 0
    for run in runs:
        outputs = simulate(run, ncand)
        check_revisions(run, outputs, simulate(run, ncand, revision=1))
        write_run(os.path.join(args.out, run.name), run, outputs)
        beats = sum(len(b) for b in run.bins)
        total_beats += beats
        tiles = len(run.descriptors)
        pictures = sum(len(output.results) for output in outputs)
        rows = sum(len(r) for r in outputs[-1].log_rows)
        stalls = sum(sum(output.counters["stalls"]) for output in outputs)
        print(f"{run.name:13s} beats {beats:6d}  tiles {tiles:5d}  pictures {pictures:2d}  "
              f"results {pictures * (1 + (ncand + 3) // 4):3d} beats  phases {len(outputs)}  "
              f"log rows {rows:5d}  base stalls {stalls:4d}  set writes {len(run.cand_writes)}")
        lines.append(f"``{run.name}``\n    {run.note[0].upper() + run.note[1:]}. {beats} beats, "
                     f"{tiles} tiles, {pictures} picture{'s' if pictures > 1 else ''}.\n")
    print(f"{'total':13s} beats {total_beats:6d}")
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(README_HEAD + "\n".join(lines))


if __name__ == "__main__":
    main()
