"""Bit-exact reference model of antakya-cre."""

from collections import deque
from dataclasses import dataclass, field

import cre_tables as tables

NSLICE = 6
NCTX = tables.NCTX
MAX32 = 0xFFFF_FFFF
CTU_MODULO = 8192
CONTEXT_LOAD_CYCLES = 256
PIPELINE_FILL = 4
RESET_CAND_SET = 0x0A09


def saturating_add(total, value):
    """Return (sum, saturated) of a 32-bit saturating add."""
    result = total + value
    if result > MAX32:
        return MAX32, True
    return result, False


# State arithmetic

def clip3(low, high, value):
    return max(low, min(high, value))


def init_state(init_value, qp):
    """State byte of a context: valMps in bit 6, pStateIdx in bits 5:0."""
    slope = init_value >> 4
    offset = init_value & 15
    m = slope * 5 - 45
    n = (offset << 3) - 16
    pre = clip3(1, 126, ((m * qp) >> 4) + n)
    mps = 0 if pre <= 63 else 1
    state = pre - 64 if mps else 63 - pre
    return (mps << 6) | state


def split_state(byte):
    return byte & 63, (byte >> 6) & 1


def _update(byte, bin_value):
    state, mps = split_state(byte)
    if bin_value == mps:
        state = min(state + 1, 62)
    else:
        if state == 0:
            mps = 1 - mps
        state = tables.TRANS_IDX_LPS[state]
    return (mps << 6) | state


def _cost(byte, bin_value):
    state, mps = split_state(byte)
    return tables.COST_MPS[state] if bin_value == mps else tables.COST_LPS[state]


# lookups over all 128 state bytes, [byte][bin]
NEXT_STATE = [[_update(byte, b) for b in (0, 1)] for byte in range(128)]
BIN_COST = [[_cost(byte, b) for b in (0, 1)] for byte in range(128)]


def update_word(word, bin_value):
    return tuple(NEXT_STATE[byte][bin_value] for byte in word)


# Candidate set

@dataclass(frozen=True)
class CandidateSet:
    table_a: int = 1
    table_b: int = 2
    base_qp: int = 32
    qp_step: int = 2

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, (word >> 2) & 3, (word >> 4) & 63, (word >> 10) & 7)

    def word(self):
        return self.table_a | (self.table_b << 2) | (self.base_qp << 4) | (self.qp_step << 10)

    def candidates(self, ncand):
        """(initType, slice QP) of every candidate."""
        nqp = ncand // 2
        result = []
        for c in range(ncand):
            table = self.table_b if c // nqp else self.table_a
            init_type = min(table, 2)
            j = c % nqp
            qp = clip3(0, 51, self.base_qp + (j - nqp // 2) * self.qp_step)
            result.append((init_type, qp))
        return result


class InitEngine:
    """Context words of a candidate set, one word per context index."""

    def __init__(self, ncand):
        self.ncand = ncand
        self._cache = {}

    def word(self, cset, ctx):
        return self.words(cset)[ctx]

    def words(self, cset):
        if cset not in self._cache:
            candidates = cset.candidates(self.ncand)
            self._cache[cset] = [
                tuple(init_state(tables.INIT_VALUE[init_type][ctx], qp) for init_type, qp in candidates)
                for ctx in range(NCTX)
            ]
        return self._cache[cset]


# Bin beats

@dataclass(frozen=True)
class Beat:
    ctx: int = 0
    bin: int = 0
    coded: bool = False
    bypass: int = 0
    tuser: bool = False
    tlast: bool = False
    reserved: int = 0

    @classmethod
    def decode(cls, tdata, tuser=False, tlast=False):
        return cls(tdata & 0xFF, (tdata >> 8) & 1, bool((tdata >> 9) & 1),
                   (tdata >> 10) & 7, bool(tuser), bool(tlast), (tdata >> 13) & 7)

    @classmethod
    def from_file_word(cls, word):
        return cls.decode(word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 1)

    def tdata(self):
        return (self.ctx | (self.bin << 8) | (int(self.coded) << 9)
                | (self.bypass << 10) | (self.reserved << 13))

    def file_word(self):
        return self.tdata() | (int(self.tuser) << 16) | (int(self.tlast) << 17)

    @property
    def bypass_bins(self):
        return min(self.bypass, 4)

    @property
    def ctu_end(self):
        return self.tuser or self.tlast


def split_tiles(beats):
    """Split one slice's beat stream at every tlast."""
    tiles = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.tlast:
            tiles.append(current)
            current = []
    if current:
        raise ValueError(f"{len(current)} beats after the last tlast")
    return tiles


# Stall rule

def _stall_needed(head, one_ahead, two_ahead):
    return (head is not None and head.coded
            and two_ahead is not None and two_ahead.coded and two_ahead.ctx == head.ctx
            and one_ahead is not None and one_ahead.coded and one_ahead.ctx != head.ctx)


def count_stalls(beats):
    """Stalls of the base revision for one tile whose queue never runs empty."""
    one_ahead = None
    two_ahead = None
    stalls = 0
    for beat in beats:
        if _stall_needed(beat, one_ahead, two_ahead):
            stalls += 1
            two_ahead, one_ahead = one_ahead, None
        two_ahead, one_ahead = one_ahead, beat
    return stalls


class StatePipeline:
    """Slot-by-slot model of the state loop of one tile.

    Every step is one pipeline slot (a beat or a bubble) moving one stage. The
    bank read of the bin in R is sampled at the edge where the bin in U writes
    and returns the old word. state_q holds the word of the last coded bin
    that left U, with its context tag; the ECO revision also forwards it into
    rdata_q. The states that U sees are compared with a plain replay.
    """

    def __init__(self, revision, stall_rule=True, eco_forward=True):
        self.revision = revision
        self.stall_rule = stall_rule and revision == 0
        self.eco_forward = eco_forward and revision == 1

    def run(self, words, beats, gaps=None):
        bank = list(words)
        queue = deque(beats)
        gap_left = deque(gaps or [])
        pending_gap = gap_left.popleft() if gap_left else 0

        in_r = in_rq = in_u = None
        sram_out = None
        rdata_q = None
        state_q = None
        tag = None
        valid = False
        seen = []
        stalls = 0

        while queue or in_r or in_rq or in_u:
            # update stage
            result = None
            if in_u is not None and in_u.coded:
                before = state_q if valid and tag == in_u.ctx else rdata_q
                seen.append(before)
                result = update_word(before, in_u.bin)

            # queue head
            entering = None
            if queue:
                if pending_gap > 0:
                    pending_gap -= 1
                elif self.stall_rule and _stall_needed(queue[0], in_r, in_rq):
                    stalls += 1
                else:
                    entering = queue.popleft()
                    pending_gap = gap_left.popleft() if gap_left else 0

            # clock edge
            read_word = bank[in_r.ctx] if in_r is not None and in_r.coded else None
            next_rdata = None
            if in_rq is not None and in_rq.coded:
                if self.eco_forward and valid and tag == in_rq.ctx:
                    next_rdata = state_q
                else:
                    next_rdata = sram_out
            if result is not None:
                bank[in_u.ctx] = result
                state_q = result
                tag = in_u.ctx
                valid = True
            in_u, in_rq, in_r = in_rq, in_r, entering
            rdata_q = next_rdata
            sram_out = read_word

        return seen, stalls


def sequential_states(words, beats):
    """States seen by the coded bins of a tile in a plain replay."""
    bank = list(words)
    seen = []
    for beat in beats:
        if beat.coded:
            seen.append(bank[beat.ctx])
            bank[beat.ctx] = update_word(bank[beat.ctx], beat.bin)
    return seen


# Slice

@dataclass
class LogRow:
    ctu: int
    table_a: int
    table_b: int
    last: bool

    def data(self):
        return self.table_a | (self.table_b << 32)

    def file_word(self):
        return self.data() | (self.ctu << 64) | (int(self.last) << 77)


@dataclass
class TileResult:
    slice: int
    totals: list
    overflow: bool
    rows: list
    bins: int
    beats: int
    stalls: int

    @property
    def span_min(self):
        return self.beats + self.stalls


class Slice:
    """One slice: replays tiles, keeps tile totals, CTU log and counters.

    Revision 0 counts the stalls of the base rule in ``stalls`` and in the
    span, revision 1 (the ECO forward) has none. Totals and CTU rows are the
    same in both.
    """

    def __init__(self, index, ncand, revision=0):
        self.index = index
        self.ncand = ncand
        self.revision = revision
        self.base_a = ncand // 4
        self.base_b = ncand // 2 + ncand // 4
        self.log = []
        self.bins = 0
        self.tiles = 0
        self.stalls = 0
        self.span_min = 0

    def clear_counters(self):
        self.bins = 0
        self.tiles = 0
        self.stalls = 0
        self.span_min = 0

    def run_tile(self, words, beats, start_totals=None, start_ctu=None):
        bank = list(words)
        totals = list(start_totals) if start_totals else [0] * self.ncand
        ctu_a, ctu_b = start_ctu if start_ctu else (0, 0)
        overflow = False
        rows = []
        ctu = 0
        bins = 0

        for beat in beats:
            bypass_cost = 256 * beat.bypass_bins
            if beat.coded:
                word = bank[beat.ctx]
                costs = [BIN_COST[byte][beat.bin] + bypass_cost for byte in word]
                bank[beat.ctx] = update_word(word, beat.bin)
                bins += 1
            else:
                costs = [bypass_cost] * self.ncand

            for c in range(self.ncand):
                totals[c], saturated = saturating_add(totals[c], costs[c])
                overflow |= saturated
            ctu_a, _ = saturating_add(ctu_a, costs[self.base_a])
            ctu_b, _ = saturating_add(ctu_b, costs[self.base_b])

            if beat.ctu_end:
                rows.append(LogRow(ctu % CTU_MODULO, ctu_a, ctu_b, beat.tlast))
                ctu += 1
                ctu_a = 0
                ctu_b = 0

        stalls = count_stalls(beats) if self.revision == 0 else 0
        result = TileResult(self.index, totals, overflow, rows, bins, len(beats), stalls)

        # the span counts from the first context-coded retirement to the last
        coded = [index for index, beat in enumerate(beats) if beat.coded]
        coded_span = coded[-1] - coded[0] + 1 + stalls if coded else 0

        self.log.extend(rows)
        self.bins = (self.bins + bins) & MAX32
        self.tiles = (self.tiles + 1) & 0xFFFF
        self.stalls = (self.stalls + stalls) & MAX32
        self.span_min = (self.span_min + coded_span) & MAX32
        return result


# CTU log merge

class LogMerge:
    """Round robin of the slices' CTU rows onto m_log, one row per cycle.

    The slice after the last served goes first. Reset counts slice 0 as the
    last served, so slice 1 goes first. The pointer moves only when a row is
    taken.
    """

    def __init__(self, nslice=NSLICE):
        self.nslice = nslice
        self.last = 0

    def reset(self):
        self.last = 0

    def pick(self, pending):
        """Slice whose row is taken when the slices in pending offer rows, or None."""
        for step in range(1, self.nslice + 1):
            candidate = (self.last + step) % self.nslice
            if candidate in pending:
                self.last = candidate
                return candidate
        return None

    def drain(self, rows):
        """Slices in m_log order when every slice k has rows[k] rows waiting at once."""
        waiting = list(rows)
        order = []
        while any(waiting):
            slice_index = self.pick({k for k in range(self.nslice) if waiting[k]})
            waiting[slice_index] -= 1
            order.append(slice_index)
        return order


# Throughput figures of the sustained workload

def bin_rates(bins, span, stalls):
    """(bin_rate_pct, bin_rate_raw_pct) of one slice from its counters, rounded down."""
    rate = 100 * bins // (span - stalls) if span > stalls else 0
    raw = 100 * bins // span if span else 0
    return rate, raw


# Reduction

@dataclass
class PictureResult:
    number: int
    sums: list
    overflow: bool

    def cheapest(self):
        best = 0
        for c, value in enumerate(self.sums):
            if value < self.sums[best]:
                best = c
        return best

    def beats(self):
        ncand = len(self.sums)
        best = self.cheapest()
        head = ((self.number & 0xFFFF) | (best << 16) | (int(self.overflow) << 24)
                | (self.sums[best] << 32) | (ncand << 64))
        beats = [head]
        for i in range((ncand + 3) // 4):
            beat = 0
            for c in range(4):
                if 4 * i + c < ncand:
                    beat |= self.sums[4 * i + c] << (32 * c)
            beats.append(beat)
        return beats


@dataclass
class _OpenPicture:
    number: int
    tiles: int
    done: int = 0
    sums: list = field(default_factory=list)
    overflow: bool = False


class Reduction:
    """Two sets of picture sums, selected by the picture bit; results in order."""

    def __init__(self, ncand):
        self.ncand = ncand
        self.slots = [None, None]
        self.order = deque()
        self.next_bit = 0

    def can_open(self):
        return self.slots[self.next_bit] is None

    def open_picture(self, number, tiles):
        bit = self.next_bit
        if self.slots[bit] is not None:
            raise RuntimeError("a third picture opened while two are open")
        self.slots[bit] = _OpenPicture(number, tiles, sums=[0] * self.ncand)
        self.order.append(bit)
        self.next_bit ^= 1
        return bit

    def add_tile(self, bit, totals, overflow):
        picture = self.slots[bit]
        if picture is None or picture.done >= picture.tiles:
            raise RuntimeError(f"tile totals for picture bit {bit} that has no tile outstanding")
        for c in range(self.ncand):
            picture.sums[c], saturated = saturating_add(picture.sums[c], totals[c])
            picture.overflow |= saturated
        picture.overflow |= overflow
        picture.done += 1
        return self._drain()

    def _drain(self):
        results = []
        while self.order:
            bit = self.order[0]
            picture = self.slots[bit]
            if picture.done < picture.tiles:
                break
            results.append(PictureResult(picture.number, picture.sums, picture.overflow))
            self.slots[bit] = None
            self.order.popleft()
        return results


# Whole block

@dataclass
class Descriptor:
    slice: int
    first: bool = False
    tiles: int = 1
    picture: int = 0
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(word & 7, bool((word >> 3) & 1), (word >> 8) & 0xFF,
                   (word >> 16) & 0xFFFF, (word >> 32) & MAX32)

    def word(self):
        return ((self.slice & 7) | (int(self.first) << 3) | ((self.tiles & 0xFF) << 8)
                | ((self.picture & 0xFFFF) << 16) | ((self.reserved & MAX32) << 32))


@dataclass
class TileRecord:
    descriptor: int
    slice: int
    picture_index: int
    bit: int
    cand_set: CandidateSet
    result: TileResult
    finish: int


@dataclass
class ModelOutput:
    results: list
    result_beats: list
    log_rows: list
    tiles: list
    counters: dict
    cand_active: int
    bad_slice: bool
    overflow: bool
    pictures: int


class CreModel:
    """The whole block: dispatcher, init engine, six slices and the reduction.

    Tiles are fed to the reduction in the order of a rough schedule (context
    load, one beat per cycle plus stalls, totals), so that pictures can
    complete out of order as they do in the design. The outputs do not depend
    on that schedule. The revision sets the stalls of the slices, and with
    them the counters and the schedule, but not the results or CTU rows.
    """

    def __init__(self, ncand=16, revision=0):
        self.ncand = ncand
        self.revision = revision
        self.init_engine = InitEngine(ncand)
        self.slices = [Slice(k, ncand, revision) for k in range(NSLICE)]
        self.reduction = Reduction(ncand)
        self.cand_set = RESET_CAND_SET
        self.cand_active = RESET_CAND_SET
        self.pending = False
        self.bad_slice = False
        self.overflow = False
        self.pictures = 0

    def write_cand_set(self, value):
        self.cand_set = value & 0x1FFF
        self.pending = True

    def clear_counters(self):
        for slice_model in self.slices:
            slice_model.clear_counters()
        self.pictures = 0

    def run(self, descriptors, bins, cand_writes=()):
        """descriptors: 64-bit words; bins: per slice, lists of Beat; cand_writes: (d, value)."""
        tile_queues = [deque(split_tiles(bins[k])) for k in range(NSLICE)]
        writes = deque(sorted(cand_writes, key=lambda entry: entry[0]))

        pictures = []
        tiles = []
        slice_ready = [0] * NSLICE
        time = 0
        # pictures alternate between the two bits across runs too, so the
        # first picture of this run takes the bit that the reduction opens next
        first_bit = self.reduction.next_bit

        for index, word in enumerate(descriptors):
            while writes and writes[0][0] <= index:
                self.write_cand_set(writes.popleft()[1])

            desc = Descriptor.decode(word)
            slice_index = desc.slice
            if slice_index >= NSLICE:
                slice_index -= NSLICE
                self.bad_slice = True

            newest = pictures[-1] if pictures else None
            accepting = newest is not None and newest["dispatched"] < newest["tiles"]
            if desc.first and accepting:
                # a first descriptor closes the newest picture with the tiles it has
                newest["tiles"] = newest["dispatched"]
            if desc.first or not accepting:
                number = desc.picture if desc.first else 0
                count = max(desc.tiles, 1) if desc.first else 1

                # a third picture waits for the oldest result
                if len(pictures) >= 2:
                    time = max(time, self._result_time(pictures, len(pictures) - 2))
                if self.pending:
                    time = max([time] + [record.finish for record in tiles])
                    self.cand_active = self.cand_set
                    self.pending = False
                pictures.append({"number": number, "tiles": count, "dispatched": 0,
                                 "cset": CandidateSet.from_word(self.cand_active),
                                 "finishes": [], "result_time": None})
                newest = pictures[-1]

            if not tile_queues[slice_index]:
                raise ValueError(f"descriptor {index} names slice {slice_index}, which has no tile of bins left")
            beats = tile_queues[slice_index].popleft()
            words = self.init_engine.words(newest["cset"])
            result = self.slices[slice_index].run_tile(words, beats)

            time = max(time + 1, slice_ready[slice_index])
            bin_end = time + CONTEXT_LOAD_CYCLES + PIPELINE_FILL + result.span_min
            finish = bin_end + self.ncand // 2
            slice_ready[slice_index] = bin_end
            newest["dispatched"] += 1
            newest["finishes"].append(finish)
            tiles.append(TileRecord(index, slice_index, len(pictures) - 1,
                                    (first_bit + len(pictures) - 1) % 2, newest["cset"], result, finish))

        while writes:
            self.write_cand_set(writes.popleft()[1])
        for k in range(NSLICE):
            if tile_queues[k]:
                raise ValueError(f"slice {k} has {len(tile_queues[k])} tiles of bins without a descriptor")
        for number, picture in enumerate(pictures):
            if picture["dispatched"] < picture["tiles"]:
                raise ValueError(f"picture {number} has {picture['dispatched']} of {picture['tiles']} tiles")

        # reduction in order of completion
        opened = 0
        results = []
        for record in sorted(tiles, key=lambda r: (r.finish, r.descriptor)):
            while opened <= record.picture_index:
                self.reduction.open_picture(pictures[opened]["number"], pictures[opened]["tiles"])
                opened += 1
            results.extend(self.reduction.add_tile(record.bit, record.result.totals, record.result.overflow))
        if len(results) != len(pictures):
            raise RuntimeError("not every picture sent its result")

        result_beats = []
        for result in results:
            result_beats.append(result.beats())
            self.overflow |= result.overflow
        self.pictures = (self.pictures + len(results)) & MAX32

        counters = {
            "bins": [s.bins for s in self.slices],
            "tiles": [s.tiles for s in self.slices],
            "stalls": [s.stalls for s in self.slices],
            "span_min": [s.span_min for s in self.slices],
            "pictures": self.pictures,
        }
        return ModelOutput(results, result_beats, [list(s.log) for s in self.slices], tiles,
                           counters, self.cand_active, self.bad_slice, self.overflow, self.pictures)

    def _result_time(self, pictures, index):
        picture = pictures[index]
        if picture["result_time"] is None:
            if picture["dispatched"] < picture["tiles"]:
                raise ValueError(f"picture {index} is short of tiles, so a third picture would wait forever")
            earlier = self._result_time(pictures, index - 1) if index > 0 else 0
            picture["result_time"] = max([earlier] + picture["finishes"]) + 1 + self.ncand // 4
        return picture["result_time"]
