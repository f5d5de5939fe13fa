import copy

import rs_code

DEFAULT_LANES = 6
CODEWORDS = 4
SAMPLE_BITS = 16
SAMPLES_PER_BEAT = 16
GROUP_BITS = CODEWORDS * rs_code.PAYLOAD_LENGTH * rs_code.FIELD_BITS
GROUP_SAMPLES = GROUP_BITS // SAMPLE_BITS
WORD_BITS = 40
WORD_MASK = (1 << WORD_BITS) - 1
ACCEPT_EDGE = 1                     # acceptance follows the lclk edge that ends cycle Bg
MARKER_DELAY = 4                    # marker leaves the framer register in Bg + SLOT + 4
WRITE_FIELDS = ("link_enable", "realign", "fill_code")
READ_FIELDS = ("lane_enable", "marker", "lane_number", "test_select", "test_word")


# LANE LAYOUT

class Layout:
    """Every constant that follows from the lane count."""

    def __init__(self, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.symbols_per_row = 4 * lanes
        if rs_code.CODE_LENGTH % self.symbols_per_row or self.symbols_per_row <= rs_code.PARITY_LENGTH:
            raise ValueError("%d lanes do not divide a codeword into rows" % lanes)
        self.rows_per_codeword = rs_code.CODE_LENGTH // self.symbols_per_row
        self.positions = CODEWORDS * self.rows_per_codeword
        self.slot = self.positions + 1
        self.data_words = rs_code.CODE_LENGTH // lanes
        self.marker_offset = self.slot + MARKER_DELAY
        self.first_chunk_symbols = self.symbols_per_row - rs_code.PARITY_LENGTH
        self.bus_bits = WORD_BITS * lanes
        self.samples_needed = self._samples_needed()

    def chunk_end_bits(self, position):
        codeword, step = divmod(position, self.rows_per_codeword)
        payload_symbols = self.first_chunk_symbols + self.symbols_per_row * step
        return rs_code.PAYLOAD_LENGTH * rs_code.FIELD_BITS * codeword + payload_symbols * rs_code.FIELD_BITS

    def _samples_needed(self):
        needed = []
        done = 0
        for position in range(self.positions):
            end = -(-self.chunk_end_bits(position) // SAMPLE_BITS)
            needed.append(end - done)
            done = end
        needed.append(0)
        assert done == GROUP_SAMPLES
        return needed

    def reset_settings(self):
        return {
            "link_enable": 1,
            "realign": 0,
            "fill_code": 0x8000,
            "lane_enable": (1 << self.lanes) - 1,
            "marker": 0x1ACFFC1D,
            "lane_number": sum(lane << (4 * lane) for lane in range(self.lanes)),
            "test_select": 0,
            "test_word": [0] * self.lanes,
        }


def escape(value, fill_code):
    """A real sample equal to the fill code moves one step toward zero."""
    if value != fill_code:
        return value
    if value == 0:
        return 1
    if value & 0x8000:
        return (value + 1) & 0xFFFF
    return value - 1


# TIME BASE
# Times are kept in half lclk periods so that dclk edges (1.5 lclk apart) stay integral.

def dclk_half_time(edge):
    return 3 * edge


def availability_cycle(edge):
    """First lclk cycle in which the mapper can use a beat taken at dclk edge `edge`."""
    return (3 * edge + 3) // 2 + 1


def latency_cycles(edge, cycle, lane_delay=0.0):
    """lclk periods from dclk edge `edge` to lclk edge `cycle` plus a lane delay, rounded up."""
    half = 2 * cycle - 3 * edge
    exact = half / 2 + lane_delay
    whole = int(exact)
    return whole if whole == exact else whole + 1


# PRBS31

def prbs_words(count):
    """Words 0 .. count-1 of b(n) = b(n-31) xor b(n-28), from the all-ones state."""
    bits = [1] * 31
    while len(bits) < 40 * count:
        n = len(bits)
        bits.append(bits[n - 31] ^ bits[n - 28])
    words = []
    for n in range(count):
        word = 0
        for bit in bits[40 * n:40 * n + 40]:
            word = (word << 1) | bit
        words.append(word)
    return words


def prbs_check(words):
    """Count recurrence violations in a run of words, skipping the first 31 bits."""
    bits = []
    for word in words:
        bits.extend((word >> (39 - k)) & 1 for k in range(40))
    return sum(1 for n in range(31, len(bits)) if bits[n] != bits[n - 31] ^ bits[n - 28])


# RECORDS

class Beat:
    def __init__(self, line, edge, samples):
        self.line = line
        self.edge = edge
        self.samples = samples
        self.available = availability_cycle(edge)
        self.first_take = None
        self.last_take = None


class Epoch:
    def __init__(self, index, start):
        self.index = index
        self.start = start          # B0
        self.end = None             # cycle E of the realignment that ends it


class Group:
    def __init__(self, epoch, index, start, settings, marker_offset):
        self.epoch = epoch
        self.index = index
        self.start = start          # Bg
        self.marker_offset = marker_offset
        self.settings = settings
        self.samples = []
        self.real = []
        self.sources = []           # (stim line, sample index) or None for fill
        self.source_edges = []
        self.codewords = None
        self.complete = False
        self.waiting_at_start = 0

    @property
    def link_enabled(self):
        return bool(self.settings["link_enable"])

    @property
    def marker_cycle(self):
        return self.start + self.marker_offset

    def latency(self, lane_delay=0.0):
        if not self.real or not self.real[0]:
            return None
        return latency_cycles(self.source_edges[0], self.marker_cycle + 1, lane_delay)


class Scenario:
    """Stimulus and settings of one run.

    stim[m] = (valid, samples) is driven in dclk cycle m and taken at dclk edge m + 1.
    sysref lists the cycles E in which the registered sysref first reads 1.
    changes lists (epoch, group, fields): the write side applies from Bg, the read side from Bg + SLOT + 4.
    """

    def __init__(self, stim, sysref, changes=(), initial=None, horizon=None, prbs_origin=0, layout=None):
        self.layout = layout or Layout()
        self.stim = stim
        self.sysref = sorted(sysref)
        self.changes = sorted(changes, key=lambda change: (change[0], change[1]))
        self.initial = copy.deepcopy(initial or self.layout.reset_settings())
        _apply(self.initial, {}, self.layout)
        self.horizon = horizon
        self.prbs_origin = prbs_origin

    def settings_for(self, epoch, group):
        settings = copy.deepcopy(self.initial)
        for change_epoch, change_group, fields in self.changes:
            if (change_epoch, change_group) <= (epoch, group):
                _apply(settings, fields, self.layout)
        return settings


def _apply(settings, fields, layout):
    for name, value in fields.items():
        if name not in settings:
            raise ValueError("unknown setting %s" % name)
        settings[name] = copy.deepcopy(value)
    if len(settings["test_word"]) != layout.lanes:
        raise ValueError("test_word needs one entry a lane")
    wide = {"lane_enable": layout.lanes, "lane_number": 4 * layout.lanes, "test_select": 2 * layout.lanes}
    for name, bits in wide.items():
        if settings[name] >> bits:
            raise ValueError("%s has bits beyond lane %d" % (name, layout.lanes - 1))


# LINK

class LinkModel:
    def __init__(self, scenario, encode=True):
        self.scenario = scenario
        self.layout = scenario.layout
        self.epochs = []
        self.groups = {}
        self.beats = []
        self.drop_count = 0
        self.sysref_error = False
        self.sysref_log = []
        self._align()
        self._accept()
        self._map()
        if encode:
            self._encode()
        self.read_timeline = self._read_timeline()
        self._prbs_cache = []

    # ALIGNMENT

    def _align(self):
        for edge_cycle in self.scenario.sysref:
            if not self.epochs:
                self.epochs.append(Epoch(0, edge_cycle + 1))
                self.sysref_log.append((edge_cycle, "align"))
                continue
            epoch = self.epochs[-1]
            offset = edge_cycle + 1 - epoch.start
            if offset >= 0 and offset % self.layout.slot == 0:
                self.sysref_log.append((edge_cycle, "on time"))
                continue
            self.sysref_error = True
            group = (edge_cycle - epoch.start) // self.layout.slot
            if self.scenario.settings_for(epoch.index, group)["realign"]:
                epoch.end = edge_cycle
                self.epochs.append(Epoch(epoch.index + 1, edge_cycle + 1))
                self.sysref_log.append((edge_cycle, "realign"))
            else:
                self.sysref_log.append((edge_cycle, "late, ignored"))

    def group_start(self, epoch, group):
        return epoch.start + self.layout.slot * group

    def _epoch_at_half(self, half_time):
        """Epoch whose accepting span holds a beat taken at this half-period time."""
        for epoch in self.epochs:
            if half_time <= 2 * (epoch.start + ACCEPT_EDGE):
                continue
            if epoch.end is not None and half_time > 2 * (epoch.end + ACCEPT_EDGE):
                continue
            return epoch
        return None

    # ACCEPTANCE

    def _accept(self):
        for line, (valid, samples) in enumerate(self.scenario.stim):
            if not valid:
                continue
            edge = line + 1
            half_time = dclk_half_time(edge)
            epoch = self._epoch_at_half(half_time)
            if epoch is None:
                self.drop_count += 1
                continue
            group = (half_time - 2 * (epoch.start + ACCEPT_EDGE) - 1) // (2 * self.layout.slot)
            if not self.scenario.settings_for(epoch.index, group)["link_enable"]:
                self.drop_count += 1
                continue
            beat = Beat(line, edge, samples)
            beat.epoch = epoch.index
            self.beats.append(beat)

    # MAPPER

    def _last_cycle(self):
        if self.scenario.horizon is not None:
            return self.scenario.horizon
        last_line = len(self.scenario.stim)
        return (3 * last_line) // 2 + 2 * self.layout.slot + self.layout.marker_offset

    def _map(self):
        last_cycle = self._last_cycle()
        for epoch in self.epochs:
            beats = [beat for beat in self.beats if beat.epoch == epoch.index]
            head = 0
            offset = 0
            arrived = 0
            group_index = 0
            while True:
                start = self.group_start(epoch, group_index)
                if start > last_cycle or (epoch.end is not None and start >= epoch.end):
                    break
                settings = self.scenario.settings_for(epoch.index, group_index)
                group = Group(epoch.index, group_index, start, settings, self.layout.marker_offset)
                self.groups[(epoch.index, group_index)] = group
                finished = True
                for position in range(self.layout.slot):
                    cycle = start + position
                    if epoch.end is not None and cycle >= epoch.end:
                        finished = False
                        break
                    while arrived < len(beats) and beats[arrived].available <= cycle:
                        arrived += 1
                    available = sum(len(beat.samples) for beat in beats[head:arrived]) - offset
                    if position == 0:
                        group.waiting_at_start = available
                    if group.link_enabled:
                        needed = self.layout.samples_needed[position]
                        take = min(needed, available)
                        fill = needed - take
                    else:
                        take = available
                        fill = 0
                    for _ in range(take):
                        beat = beats[head]
                        if beat.first_take is None:
                            beat.first_take = cycle
                        value = escape(beat.samples[offset], group.settings["fill_code"])
                        group.samples.append(value)
                        group.real.append(True)
                        group.sources.append((beat.line, offset))
                        group.source_edges.append(beat.edge)
                        offset += 1
                        if offset == len(beat.samples):
                            beat.last_take = cycle
                            head += 1
                            offset = 0
                    for _ in range(fill):
                        group.samples.append(group.settings["fill_code"])
                        group.real.append(False)
                        group.sources.append(None)
                        group.source_edges.append(None)
                group.complete = finished
                group_index += 1
            # The FIFO is emptied at a realignment, so what is left never reaches a group.
            for beat in beats[head:]:
                beat.discarded = True

    # ENCODER

    def _encode(self):
        for group in self.groups.values():
            if not (group.complete and group.link_enabled):
                continue
            bits = []
            for value in group.samples:
                bits.extend((value >> (SAMPLE_BITS - 1 - k)) & 1 for k in range(SAMPLE_BITS))
            symbols = []
            for k in range(0, GROUP_BITS, rs_code.FIELD_BITS):
                symbol = 0
                for bit in bits[k:k + rs_code.FIELD_BITS]:
                    symbol = (symbol << 1) | bit
                symbols.append(symbol)
            payload = rs_code.PAYLOAD_LENGTH
            group.codewords = [rs_code.encode(symbols[payload * c:payload * (c + 1)]) for c in range(CODEWORDS)]

    # FRAMER

    def _read_timeline(self):
        timeline = [(None, copy.deepcopy(self.scenario.initial))]
        settings = copy.deepcopy(self.scenario.initial)
        for change_epoch, change_group, fields in self.scenario.changes:
            epoch = self.epochs[change_epoch]
            cycle = self.group_start(epoch, change_group) + self.layout.marker_offset
            read_fields = {name: value for name, value in fields.items() if name in READ_FIELDS}
            if not read_fields:
                continue
            if epoch.end is not None and cycle > epoch.end:
                raise ValueError("a read-side change cut by a realignment is not modelled")
            _apply(settings, read_fields, self.layout)
            timeline.append((cycle, copy.deepcopy(settings)))
        return timeline

    def read_settings(self, cycle):
        current = self.read_timeline[0][1]
        for start, settings in self.read_timeline[1:]:
            if cycle >= start:
                current = settings
        return current

    def prbs_word(self, index):
        if index < 0:
            raise ValueError("PRBS word before the generator origin")
        if index >= len(self._prbs_cache):
            self._prbs_cache = prbs_words(max(index + 1, 2 * len(self._prbs_cache), 256))
        return self._prbs_cache[index]

    def slot_of(self, cycle):
        """(group, word index in the read slot) shown by the framer in this cycle, or None."""
        for epoch in reversed(self.epochs):
            if cycle < epoch.start:
                continue
            if epoch.end is not None and cycle > epoch.end:
                return None
            relative = cycle - epoch.start - self.layout.marker_offset
            if relative < 0:
                return None
            group = self.groups.get((epoch.index, relative // self.layout.slot))
            return (group, relative % self.layout.slot) if group else None
        return None

    def framer_word(self, cycle, lane):
        settings = self.read_settings(cycle)
        if not (settings["lane_enable"] >> lane) & 1:
            return 0
        pattern = (settings["test_select"] >> (2 * lane)) & 3
        if pattern == 1:
            return self.prbs_word(cycle - self.scenario.prbs_origin)
        if pattern == 2:
            return settings["test_word"][lane] & WORD_MASK
        if pattern == 3:
            return 0
        slot = self.slot_of(cycle)
        if slot is None:
            return 0
        group, word = slot
        if not (group.complete and group.link_enabled):
            return 0
        if word == 0:
            number = (settings["lane_number"] >> (4 * lane)) & 0xF
            return ((settings["marker"] & 0xFFFFFFFF) << 8) | (number << 4) | (group.index & 0xF)
        symbol = self.layout.lanes * (word - 1) + lane
        value = 0
        for codeword in group.codewords:
            value = (value << rs_code.FIELD_BITS) | codeword[symbol]
        return value

    def framer_row(self, cycle):
        return [self.framer_word(cycle, lane) for lane in range(self.layout.lanes)]

    def wclk_row(self, wclk_cycle, lane_delay):
        """Lane words in a wclk cycle, for a lane FIFO delay of whole lclk cycles."""
        return self.framer_row(wclk_cycle - lane_delay)

    # FIGURES

    def delivered_groups(self):
        """Groups whose whole read slot leaves the framer with data."""
        result = []
        for key in sorted(self.groups):
            group = self.groups[key]
            if not (group.complete and group.link_enabled):
                continue
            epoch = self.epochs[group.epoch]
            if epoch.end is not None and group.marker_cycle + self.layout.slot - 1 > epoch.end:
                continue
            result.append(group)
        return result

    def occupancy(self, last_cycle):
        """Beats held per lclk cycle, from availability up to the cycle that takes the last sample."""
        count = [0] * (last_cycle + 2)
        for beat in self.beats:
            if beat.available > last_cycle:
                continue
            release = beat.last_take if beat.last_take is not None else last_cycle
            if getattr(beat, "discarded", False) and beat.last_take is None:
                epoch = self.epochs[beat.epoch]
                release = min(last_cycle, epoch.end if epoch.end is not None else last_cycle)
            release = min(release, last_cycle)
            if release < beat.available:
                continue
            count[beat.available] += 1
            count[release + 1] -= 1
        total = 0
        for cycle in range(len(count)):
            total += count[cycle]
            count[cycle] = total
        return count[:last_cycle + 1]

    def occupancy_from_write(self, last_cycle):
        """Beats held from the dclk edge after capture to the end of the cycle of the last take."""
        events = []
        for beat in self.beats:
            if beat.last_take is None or beat.last_take > last_cycle:
                continue
            events.append((3 * beat.edge + 3, 1))
            events.append((2 * (beat.last_take + 1), -1))
        events.sort(key=lambda event: (event[0], event[1]))
        total = 0
        peak = 0
        for _, step in events:
            total += step
            peak = max(peak, total)
        return peak
