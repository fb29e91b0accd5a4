# ============================================================================
# vbr_model.py  Reference model of the Saumur-VBR tile reader
# ============================================================================

TILE_PIXELS = 2048
MAP_WORDS = 256
MAX_ORDINALS = 128
BACKGROUND = 0xFFFFF
NO_ORDINAL = 0xFF
ADDRESS_MASK = (1 << 35) - 1

ERROR_LONG = 1 << 0
ERROR_SHORT = 1 << 1
ERROR_RANGE = 1 << 2
ERROR_FULL = 1 << 3
ERROR_TAG = 1 << 4

# Register map
CTRL = 0x000
STATUS = 0x004
ERRORS = 0x008
IRQ_ENABLE = 0x00C
DRAW_COUNT = 0x010
PRIM_COUNT = 0x014
BIST_MAP = 0x018
CONFIG = 0x01C
DESC_DATA0 = 0x040
DESC_CTRL = 0x060
BASE0 = 0x100


# ----------------------------------------------------------------------------
# Descriptors and tables
# ----------------------------------------------------------------------------
def reciprocal(per_instance):
    return (1 << 20) // per_instance


class Descriptor:
    def __init__(self, attr_base, per_instance, inst_stride, prim_stride, spare=None):
        self.attr_base = attr_base & ADDRESS_MASK
        self.per_instance = per_instance
        self.inst_stride = inst_stride & 0xFFFFF
        self.prim_stride = prim_stride & 0xFF
        self.spare = spare or [0] * 8

    def words(self):
        # unused bits carry the spare pattern, which must have no effect
        spare = self.spare
        return [
            self.attr_base & 0xFFFFFFFF,
            (self.attr_base >> 32) | (spare[1] & ~0x7 & 0xFFFFFFFF),
            self.per_instance | (spare[2] & ~0xFFFFF & 0xFFFFFFFF),
            reciprocal(self.per_instance) | (spare[3] & ~0x1FFFFF & 0xFFFFFFFF),
            self.inst_stride | (spare[4] & ~0xFFFFF & 0xFFFFFFFF),
            self.prim_stride | (spare[5] & ~0xFF & 0xFFFFFFFF),
            spare[6] & 0xFFFFFFFF,
            spare[7] & 0xFFFFFFFF,
        ]


class Tables:
    def __init__(self, base, draw_count, prim_count, descriptors):
        self.base = list(base)
        self.draw_count = draw_count
        self.prim_count = prim_count
        self.descriptors = dict(descriptors)

    def draw_of(self, number):
        if self.draw_count == 0 or number >= self.prim_count or number < self.base[0]:
            return None
        draw = None
        for index in range(self.draw_count):
            if self.base[index] <= number:
                draw = index
        return draw

    def record_address(self, number):
        draw = self.draw_of(number)
        if draw is None:
            return None
        descriptor = self.descriptors[draw]
        local = number - self.base[draw]
        instance, primitive = divide(local, descriptor.per_instance, reciprocal(descriptor.per_instance))
        address = descriptor.attr_base + instance * descriptor.inst_stride + primitive * descriptor.prim_stride
        return address & ADDRESS_MASK

    def apb_writes(self, depth_used=None):
        """Register writes that load the tables, in the order a driver would use."""
        writes = []
        for index in sorted(self.descriptors):
            for word, value in enumerate(self.descriptors[index].words()):
                writes.append((DESC_DATA0 + 4 * word, value))
            writes.append((DESC_CTRL, 0x100 | index))
        entries = depth_used if depth_used is not None else len(self.base)
        for index in range(entries):
            writes.append((BASE0 + 4 * index, self.base[index]))
        writes.append((DRAW_COUNT, self.draw_count))
        writes.append((PRIM_COUNT, self.prim_count))
        return writes


def divide(local, per_instance, recip):
    """Instance and primitive by reciprocal multiply and one correction step."""
    instance = ((local * recip) >> 20) & 0x1FFFFF
    remainder = local - instance * per_instance
    if remainder >= per_instance:
        instance += 1
        remainder -= per_instance
    assert instance == local // per_instance and remainder == local % per_instance
    return instance, remainder


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_word(length, number):
    return ((length & 0xFFF) << 20) | (number & 0xFFFFF)


def beat_value(runs):
    value = 0
    for index, run in enumerate(runs):
        value |= (run & 0xFFFFFFFF) << (32 * index)
    return value


def pack_runs(runs):
    """Split a run list into beats of eight, padding the last with empty slots."""
    beats, current = [], []
    for run in runs:
        current.append(run)
        if len(current) == 8:
            beats.append(current)
            current = []
    if current:
        beats.append(current + [0] * (8 - len(current)))
    return beats


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
class TileResult:
    def __init__(self):
        self.pixels = [NO_ORDINAL] * TILE_PIXELS
        self.records = []
        self.record_lanes = []
        self.errors = 0
        self.runs = 0
        self.run_pixels = 0
        self.beats = 0

    def map_words(self):
        words = []
        for word in range(MAP_WORDS):
            value = 0
            for index in range(8):
                value |= self.pixels[8 * word + index] << (8 * index)
            words.append(value)
        return words

    def requests(self):
        out = []
        for address in self.records:
            out.append(address)
            out.append((address + 1) & ADDRESS_MASK)
        return out

    def lane_records(self):
        return [self.record_lanes.count(0), self.record_lanes.count(1)]


def run_tile(tables, beats):
    """Resolve, assign ordinals and fill the map of one tile given as a list of eight-run beats."""
    result = TileResult()
    result.beats = len(beats)
    ordinals = {}
    pixel = 0
    for beat in beats:
        assert len(beat) == 8
        for position, run in enumerate(beat):
            length = (run >> 20) & 0xFFF
            number = run & 0xFFFFF
            if length == 0:
                continue
            result.runs += 1
            result.run_pixels += length
            if pixel >= TILE_PIXELS:
                result.errors |= ERROR_LONG
                continue
            if number == BACKGROUND:
                ordinal = NO_ORDINAL
            elif tables.draw_of(number) is None:
                ordinal = NO_ORDINAL
                result.errors |= ERROR_RANGE
            elif number in ordinals:
                ordinal = ordinals[number]
            elif len(ordinals) < MAX_ORDINALS:
                ordinal = len(ordinals)
                ordinals[number] = ordinal
                result.records.append(tables.record_address(number))
                result.record_lanes.append(position & 1)
            else:
                ordinal = NO_ORDINAL
                result.errors |= ERROR_FULL
            end = pixel + length
            if end > TILE_PIXELS:
                result.errors |= ERROR_LONG
                end = TILE_PIXELS
            for index in range(pixel, end):
                result.pixels[index] = ordinal
            pixel = end
    if pixel < TILE_PIXELS:
        result.errors |= ERROR_SHORT
    return result


# ----------------------------------------------------------------------------
# Macro accesses
# ----------------------------------------------------------------------------
MACRO_NAMES = ["u_buf0", "u_buf1", "u_lane0/u_desc", "u_lane1/u_desc", "u_map0", "u_map1"] + \
              [f"u_bank{index}" for index in range(8)]
MACRO_WORDS = [64, 64, 64, 64, 256, 256] + [256] * 8


def tile_accesses(result, slot, attribute_reads):
    """Expected reads and writes of every macro for one tile built and shaded in slot 0 or 1."""
    reads = [0] * 14
    writes = [0] * 14
    writes_buffers = result.beats
    writes[0] += (writes_buffers + 1) // 2
    writes[1] += writes_buffers // 2
    reads[0] += (writes_buffers + 1) // 2
    reads[1] += writes_buffers // 2
    lanes = result.lane_records()
    reads[2] += lanes[0]
    reads[3] += lanes[1]
    writes[4 + slot] += MAP_WORDS
    reads[4 + slot] += MAP_WORDS
    for bank in range(4):
        writes[6 + 4 * slot + bank] += 2 * len(result.records)
        reads[6 + 4 * slot + bank] += attribute_reads
    return reads, writes


def bist_accesses():
    """March C- touches every word five times for reads and five for writes."""
    return [5 * words for words in MACRO_WORDS], [5 * words for words in MACRO_WORDS]
