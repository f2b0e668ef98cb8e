"""Bit-exact reference model of the Piapiac-PPR trigger preprocessor, one step per crossing.

Points where the specification leaves room, as the model settles them:
- Timing is known only as a lower bound once an AHB or idle op has run, because the
  testbench may take any time for it. A script whose outcome would depend on the exact
  time raises ScriptError instead of guessing.
- The gap of a strobe counts from the previous strobe op, accepted or not, so the time since
  the last accepted strobe is the sum of the gaps since then.
- A strobe sees the lane state held before its edge. The lane becomes IDLE at the edge 12
  cycles after the disabling strobe, so a strobe 12 or fewer cycles after it still sees DRAIN
  and one 13 or more cycles after it sees IDLE.
- An AHB access sees a draining lane as IDLE once at least 12 cycles have passed since the
  disabling strobe, or after a wait for LANE_STATUS that shows the lane's bit as 0.
- The SRAMs have no reset. A flagged crossing or an AHB read of a word that was never
  written raises ScriptError (strict tables), since the hardware would return an unknown.
- A configuration write lands at a time that the vectors do not fix, so one to a channel of a
  running lane raises ScriptError. The hardware accepts it (OKAY) and may mix old and new
  values in the crossings then in flight.
- Writes are masked to the register's width. An ERROR read returns 0 as its data.
"""

TAPS_DEFAULT = 4
TAPS_RANGE = (4, 6)
LANES = 6
SLOTS = 3
CHANNELS = LANES * SLOTS

SAMPLE_MAX = 4095
FILTER_MAX = 16383
ET_MAX = 4095
TABLE_WORDS = 512
CALIBRATION_WORDS = 128
SHAPE_BASE = 384
SHAPE_WORDS = 32

MIN_STROBE_GAP = 3
DRAIN_CYCLES = 12

OKAY = 0
ERROR = 1

# Register map
ID_ADDRESS = 0x0000
LANE_ENABLE_ADDRESS = 0x0004
LANE_STATUS_ADDRESS = 0x0008
STATUS_ADDRESS = 0x000C
CROSSING_COUNT_ADDRESS = 0x0010
CONFIG_BASE = 0x0400
CONFIG_STRIDE = 0x20
TABLE_BASE = 0x4000
TABLE_STRIDE = 0x800

PEDESTAL = 0
COEFF = 1
SHIFT = 2
PEAK_THRESHOLD = 3
SAT_T1 = 4
SAT_T2 = 5
CONFIG_NAMES = ("PEDESTAL", "COEFF", "SHIFT", "PEAK_THRESHOLD", "SAT_T1", "SAT_T2")

GLOBAL_NAMES = {
    ID_ADDRESS: "ID",
    LANE_ENABLE_ADDRESS: "LANE_ENABLE",
    LANE_STATUS_ADDRESS: "LANE_STATUS",
    STATUS_ADDRESS: "STATUS",
    CROSSING_COUNT_ADDRESS: "CROSSING_COUNT",
}
READ_ONLY = ("ID", "LANE_STATUS", "CROSSING_COUNT")

IDLE = "IDLE"
RUN = "RUN"
DRAIN = "DRAIN"


class ScriptError(Exception):
    """The script's outcome depends on timing or data that the vectors do not fix."""


# Addresses

def config_address(channel, index):
    return CONFIG_BASE + CONFIG_STRIDE * channel + 4 * index


def table_address_of(lane, word):
    return TABLE_BASE + TABLE_STRIDE * lane + 4 * word


def config_mask(index, taps=TAPS_DEFAULT):
    widths = (12, 4 * taps, 2, 14, 12, 12)
    return (1 << widths[index]) - 1


def decode(address):
    """Return ("global", name), ("config", channel, index), ("table", lane, word) or None."""
    address &= 0x7FFF
    if address in GLOBAL_NAMES:
        return ("global", GLOBAL_NAMES[address])
    if CONFIG_BASE <= address < CONFIG_BASE + CONFIG_STRIDE * CHANNELS:
        offset = address - CONFIG_BASE
        channel, within = divmod(offset, CONFIG_STRIDE)
        if within % 4 == 0 and within // 4 < len(CONFIG_NAMES):
            return ("config", channel, within // 4)
        return None
    if TABLE_BASE <= address < TABLE_BASE + TABLE_STRIDE * LANES:
        lane, within = divmod(address - TABLE_BASE, TABLE_STRIDE)
        if within % 4 == 0:
            return ("table", lane, within // 4)
    return None


# Arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def coefficients_of(register, taps=TAPS_DEFAULT):
    return [(register >> (4 * k)) & 0xF for k in range(taps)]


def fir(differences, coefficients, shift):
    """y for the newest sample; differences are pedestal-subtracted, newest first."""
    total = sum(c * d for c, d in zip(coefficients, differences))
    return clamp(total >> shift, 0, FILTER_MAX)


def peak_decision(y_before, y_now, y_after, threshold, armed=True):
    return bool(armed and y_now > y_before and y_now >= y_after and y_now >= threshold)


def saturation_detection(x_now, x_previous, x_before, t1, t2, armed=True):
    """None, or (pending, slope) with pending 1 for the crossing itself and 2 for the next."""
    if not armed or x_now != SAMPLE_MAX or x_previous == SAMPLE_MAX:
        return None
    pending = 1 if (x_previous > t1 and x_before > t2) else 2
    return pending, clamp(x_previous - x_before, 0, SAMPLE_MAX)


def table_address(slot, saturated, y, slope):
    """(SRAM word, fraction) for a flagged crossing."""
    if saturated:
        return SHAPE_BASE + SHAPE_WORDS * slot + (slope >> 7), slope & 0x7F
    return CALIBRATION_WORDS * slot + (y >> 7), y & 0x7F


def interpolate(word, fraction):
    base = (word >> 16) & 0xFFFF
    delta = word & 0xFFFF
    if delta & 0x8000:
        delta -= 0x10000
    product = delta * fraction
    return clamp(base + ((product + 64) >> 7), 0, ET_MAX)


def output_word(saturated, peak, et):
    return (int(saturated) << 13) | (int(peak) << 12) | (et & 0xFFF)


def pack_trig_data(words):
    value = 0
    for channel, word in enumerate(words):
        value |= (word & 0x3FFF) << (14 * channel)
    return value


def pack_adc_data(samples):
    value = 0
    for channel, sample in enumerate(samples):
        value |= (sample & 0xFFF) << (12 * channel)
    return value


def unpack_adc_data(value):
    return [(value >> (12 * channel)) & 0xFFF for channel in range(CHANNELS)]


# Channel and lane state

class Channel:
    def __init__(self, taps):
        self.taps = taps
        self.clear()

    def clear(self):
        self.count = 0
        self.differences = [0] * (self.taps - 1)
        self.x_previous = 0
        self.x_before = 0
        self.y_previous = 0
        self.y_before = 0
        self.pending = 0
        self.slope = 0

    def take(self, sample, config):
        """Take sample n and return (saturated, peak, y, slope) for crossing n-1."""
        pedestal, coeff, shift, threshold, t1, t2 = config
        n = self.count

        difference = sample - pedestal
        history = [difference] + self.differences
        y = fir(history, coefficients_of(coeff, self.taps), shift)

        peak = peak_decision(self.y_before, self.y_previous, y, threshold,
                             armed=n >= self.taps + 1)
        saturated = self.pending == 1
        slope_used = self.slope
        y_used = self.y_previous

        self.pending = max(self.pending - 1, 0)
        detection = saturation_detection(sample, self.x_previous, self.x_before, t1, t2,
                                         armed=n >= 2)
        if detection is not None:
            self.pending, self.slope = detection

        self.differences = history[:self.taps - 1]
        self.x_before = self.x_previous
        self.x_previous = sample
        self.y_before = self.y_previous
        self.y_previous = y
        self.count = n + 1
        return saturated, peak, y_used, slope_used


class Lane:
    def __init__(self, taps):
        self.state = IDLE
        self.channels = [Channel(taps) for _ in range(SLOTS)]
        self.table = [None] * TABLE_WORDS
        self.drain_cycles = 0
        self.drain_exact = True


class Ppr:
    """The block seen from its ports: strobes, trig_data words and AHB transfers."""

    def __init__(self, taps=TAPS_DEFAULT, strict_tables=True):
        if not TAPS_RANGE[0] <= taps <= TAPS_RANGE[1]:
            raise ValueError("TAPS must be 4..6")
        self.taps = taps
        self.strict_tables = strict_tables
        self.lanes = [Lane(taps) for _ in range(LANES)]
        self.table_reads = []
        self.accepted = 0
        self.reset()

    def reset(self, held=False):
        """Compute-domain reset: registers, counter and lane states clear, tables keep.

        With held=True the domain stays in reset until release(): every transfer gets ERROR
        and strobes are neither accepted nor counted.
        """
        self.in_reset = held
        self.config = [[0] * len(CONFIG_NAMES) for _ in range(CHANNELS)]
        self.lane_enable = 0
        self.early_strobe = 0
        self.crossing_count = 0
        self.since_accept = None
        self.since_exact = True
        for lane in self.lanes:
            lane.state = IDLE
            for channel in lane.channels:
                channel.clear()

    def release(self):
        self.in_reset = False

    # Register values

    @property
    def identifier(self):
        return (0x5052 << 16) | (0x01 << 8) | self.taps

    def lane_status(self):
        status = 0
        for index in range(LANES):
            if self._running_for_access(index):
                status |= 1 << index
        return status

    # Timing bookkeeping

    def _pass_time(self, cycles, exact):
        if self.since_accept is not None:
            self.since_accept += cycles
        self.since_exact = self.since_exact and exact
        for lane in self.lanes:
            if lane.state == DRAIN:
                lane.drain_cycles += cycles
                lane.drain_exact = lane.drain_exact and exact

    def _running_for_access(self, index):
        lane = self.lanes[index]
        if lane.state == DRAIN:
            if lane.drain_cycles >= DRAIN_CYCLES:
                lane.state = IDLE
            else:
                raise ScriptError(
                    "lane %d is draining (%d cycles since disable); poll LANE_STATUS first"
                    % (index, lane.drain_cycles))
        return lane.state != IDLE

    # AHB transfers

    def write(self, address, data, size=2):
        """Apply a write and return OKAY or ERROR."""
        self._pass_time(0, exact=False)
        if self.in_reset or size != 2 or address & 3:
            return ERROR
        target = decode(address)
        if target is None:
            return ERROR
        data &= 0xFFFFFFFF

        if target[0] == "global":
            name = target[1]
            if name in READ_ONLY:
                return ERROR
            if name == "LANE_ENABLE":
                self.lane_enable = data & 0x3F
            elif name == "STATUS" and data & 1:
                self.early_strobe = 0
            return OKAY

        if target[0] == "config":
            channel, index = target[1], target[2]
            if self._running_for_access(channel // SLOTS):
                raise ScriptError("configuration of channel %d races crossings in flight"
                                  % channel)
            self.config[channel][index] = data & config_mask(index, self.taps)
            return OKAY

        lane, word = target[1], target[2]
        if self._table_blocked(lane):
            return ERROR
        self.lanes[lane].table[word] = data
        return OKAY

    def read(self, address, size=2):
        """Apply a read and return (response, data)."""
        self._pass_time(0, exact=False)
        if self.in_reset or size != 2 or address & 3:
            return ERROR, 0
        target = decode(address)
        if target is None:
            return ERROR, 0

        if target[0] == "global":
            name = target[1]
            value = {
                "ID": lambda: self.identifier,
                "LANE_ENABLE": lambda: self.lane_enable,
                "LANE_STATUS": self.lane_status,
                "STATUS": lambda: self.early_strobe,
                "CROSSING_COUNT": lambda: self.crossing_count,
            }[name]()
            return OKAY, value

        if target[0] == "config":
            return OKAY, self.config[target[1]][target[2]]

        lane, word = target[1], target[2]
        if self._table_blocked(lane):
            return ERROR, 0
        value = self.lanes[lane].table[word]
        if value is None:
            if self.strict_tables:
                raise ScriptError("read of unwritten table word %d of lane %d" % (word, lane))
            value = 0
        return OKAY, value

    def _table_blocked(self, lane):
        return bool(self.lane_enable >> lane & 1) or self._running_for_access(lane)

    # Other script ops

    def idle(self, cycles):
        self._pass_time(cycles, exact=False)

    def wait_lane_status(self, value):
        """Wait until LANE_STATUS equals value; raise if it never would, or only by a race."""
        self._pass_time(0, exact=False)
        for index, lane in enumerate(self.lanes):
            wanted = value >> index & 1
            if lane.state == DRAIN:
                if wanted:
                    raise ScriptError("waiting for lane %d to stay running while it drains" % index)
                lane.state = IDLE
            elif (lane.state == RUN) != bool(wanted):
                raise ScriptError("LANE_STATUS bit %d never becomes %d without a strobe"
                                  % (index, wanted))

    # Strobes

    def strobe(self, samples, gap=MIN_STROBE_GAP):
        """Offer a strobe; return the 18 output words, or None when it is ignored."""
        if isinstance(samples, int):
            samples = unpack_adc_data(samples)
        if len(samples) != CHANNELS or any(not 0 <= s <= SAMPLE_MAX for s in samples):
            raise ValueError("18 samples of 12 bits expected")

        if self.in_reset:
            return None
        self._pass_time(gap, exact=True)
        if self.since_accept is not None and self.since_accept < MIN_STROBE_GAP:
            if not self.since_exact:
                raise ScriptError("strobe gap below 3 right after an AHB or idle op")
            self.early_strobe = 1
            return None

        self.since_accept = 0
        self.since_exact = True
        self.crossing_count = (self.crossing_count + 1) & 0xFFFFFFFF
        index = self.accepted
        self.accepted += 1

        words = []
        for lane_index, lane in enumerate(self.lanes):
            enabled = bool(self.lane_enable >> lane_index & 1)
            self._strobe_drain(lane_index, lane, enabled)

            if lane.state == IDLE and enabled:
                lane.state = RUN
                for channel in lane.channels:
                    channel.clear()
            elif lane.state == RUN and not enabled:
                lane.state = DRAIN
                lane.drain_cycles = 0
                lane.drain_exact = True

            if lane.state != RUN:
                words.extend([0] * SLOTS)
                continue

            for slot, channel in enumerate(lane.channels):
                number = SLOTS * lane_index + slot
                result = channel.take(samples[number], self.config[number])
                words.append(self._result_word(lane_index, lane, slot, result, index))
        return words

    def _strobe_drain(self, lane_index, lane, enabled):
        if lane.state != DRAIN:
            return
        if lane.drain_cycles > DRAIN_CYCLES:
            lane.state = IDLE
        elif enabled and not lane.drain_exact:
            raise ScriptError("enable of lane %d may meet the end of its drain" % lane_index)

    def _result_word(self, lane_index, lane, slot, result, strobe_index):
        saturated, peak, y, slope = result
        if not (saturated or peak):
            return 0
        word, fraction = table_address(slot, saturated, y, slope)
        self.table_reads.append((strobe_index, lane_index, word))
        content = lane.table[word]
        if content is None:
            if self.strict_tables:
                raise ScriptError("lane %d reads unwritten table word %d" % (lane_index, word))
            content = 0
        return output_word(saturated, peak, interpolate(content, fraction))

    def strobe_trig_data(self, samples, gap=MIN_STROBE_GAP):
        words = self.strobe(samples, gap)
        return None if words is None else pack_trig_data(words)
