# ==========================================================================
# fitzroy_model.py : bit-exact job model of the transcoder
# ==========================================================================

from jpeg_tables import (
    AC_CHROMINANCE_BITS, AC_CHROMINANCE_VALUES, AC_LUMINANCE_BITS,
    AC_LUMINANCE_VALUES, DC_CHROMINANCE_BITS, DC_CHROMINANCE_VALUES,
    DC_LUMINANCE_BITS, DC_LUMINANCE_VALUES, ZIGZAG,
)

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

REG_IMAGE      = 0x10
REG_FORMAT     = 0x14
REG_RESTART    = 0x18
REG_TABLE_ADDR = 0x20
REG_TABLE_DATA = 0x24

CONTROL_START1 = 0x1
CONTROL_BUILD  = 0x8

TABLE_DECODE_VALUES = 0
TABLE_DECODE_LIMITS = 1
TABLE_RATIOS        = 2
TABLE_HISTOGRAM     = 4

ERROR_NO_CODE      = 0x01
ERROR_RUN          = 0x02
ERROR_SIZE         = 0x03
ERROR_MARKER       = 0x04
ERROR_WRONG_MARKER = 0x10
ERROR_NO_INTERVAL  = 0x11

COUNT_MAX       = (1 << 32) - 1
LANES           = 4
CHUNK_BYTES     = 256
PSEUDO_SYMBOL   = -1
MAX_CODE_LENGTH = 63

MARKER_EOI  = 0xD9
MARKER_RST0 = 0xD0

# Layout code: (luma blocks across, luma blocks down, chroma present)
LAYOUTS = {
    0: (1, 1, False),
    1: (1, 1, True),
    2: (2, 1, True),
    3: (1, 2, True),
    4: (2, 2, True),
}
LAYOUT_NAMES = {0: "grey", 1: "4:4:4", 2: "4:2:2", 3: "4:4:0", 4: "4:2:0"}

TRANSPOSE       = 4
FLIP_VERTICAL   = 2
FLIP_HORIZONTAL = 1

# Input tables by decode table number: DC 0, DC 1, AC 0, AC 1
INPUT_TABLES = [
    (DC_LUMINANCE_BITS, DC_LUMINANCE_VALUES),
    (DC_CHROMINANCE_BITS, DC_CHROMINANCE_VALUES),
    (AC_LUMINANCE_BITS, AC_LUMINANCE_VALUES),
    (AC_CHROMINANCE_BITS, AC_CHROMINANCE_VALUES),
]


class TranscodeError(Exception):
    def __init__(self, code, lane=0, interval=0):
        super().__init__("error 0x%02X lane %d interval %d" % (code, lane, interval))
        self.code = code
        self.lane = lane
        self.interval = interval

    def register(self):
        return self.code | (self.lane << 8) | (self.interval << 16)


# --------------------------------------------------------------------------
# Image geometry
# --------------------------------------------------------------------------

class JobConfig:
    def __init__(self, layout, transform, width, height, restart, out_restart):
        self.layout = layout
        self.transform = transform
        self.width = width
        self.height = height
        self.restart = restart
        self.out_restart = out_restart

    @property
    def total_mcus(self):
        return self.width * self.height

    @property
    def interval_count(self):
        if self.restart == 0:
            return 1
        return -(-self.total_mcus // self.restart)

    def interval_mcus(self, interval):
        if self.restart == 0:
            return range(self.total_mcus)
        first = interval * self.restart
        return range(first, min(first + self.restart, self.total_mcus))

    @property
    def out_layout(self):
        if self.transform & TRANSPOSE:
            return {2: 3, 3: 2}.get(self.layout, self.layout)
        return self.layout

    @property
    def out_width(self):
        return self.height if self.transform & TRANSPOSE else self.width

    @property
    def out_height(self):
        return self.width if self.transform & TRANSPOSE else self.height

    @property
    def out_interval_count(self):
        return -(-self.total_mcus // self.out_restart)

    def register_writes(self):
        image = (self.width - 1) | ((self.height - 1) << 16)
        format_word = self.layout | (self.transform << 4)
        restart = self.restart | (self.out_restart << 16)
        return [(REG_IMAGE, image), (REG_FORMAT, format_word), (REG_RESTART, restart)]


def mcu_components(layout):
    across, down, chroma = LAYOUTS[layout]
    return [0] * (across * down) + ([1, 2] if chroma else [])


def blocks_per_mcu(layout):
    return len(mcu_components(layout))


def component_class(component):
    return 0 if component == 0 else 1


def component_grid(layout, width, height, component):
    across, down, _ = LAYOUTS[layout]
    if component == 0:
        return width * across, height * down
    return width, height


def input_block_position(config, mcu, index):
    across, down, _ = LAYOUTS[config.layout]
    component = mcu_components(config.layout)[index]
    mcu_x = mcu % config.width
    mcu_y = mcu // config.width
    if component == 0:
        return component, mcu_x * across + index % across, mcu_y * down + index // across
    return component, mcu_x, mcu_y


def output_block_position(config, mcu, index):
    component, x, y = input_block_position(config, mcu, index)
    grid_width, grid_height = component_grid(config.layout, config.width, config.height, component)
    if config.transform & TRANSPOSE:
        x, y = y, x
        grid_width, grid_height = grid_height, grid_width
    if config.transform & FLIP_HORIZONTAL:
        x = grid_width - 1 - x
    if config.transform & FLIP_VERTICAL:
        y = grid_height - 1 - y
    return component, x, y


def output_mcu_index(config, component, x, y):
    across, down, _ = LAYOUTS[config.out_layout]
    if component == 0:
        return (y % down) * across + x % across
    return across * down + component - 1


def output_order(config):
    across, down, _ = LAYOUTS[config.out_layout]
    order = []
    for mcu_y in range(config.out_height):
        for mcu_x in range(config.out_width):
            for index, component in enumerate(mcu_components(config.out_layout)):
                if component == 0:
                    order.append((0, mcu_x * across + index % across, mcu_y * down + index // across))
                else:
                    order.append((component, mcu_x, mcu_y))
    return order


# --------------------------------------------------------------------------
# Coefficient arithmetic
# --------------------------------------------------------------------------

def magnitude_size(value):
    return abs(value).bit_length()


def magnitude_bits(value, size):
    if value < 0:
        value += (1 << size) - 1
    return value & ((1 << size) - 1)


def extend(bits, size):
    if size and bits < (1 << (size - 1)):
        return bits - (1 << size) + 1
    return bits


def wrap12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def requantize(coefficient, ratio, is_dc):
    product = abs(coefficient) * ratio
    magnitude = (product + 512) >> 10
    value = -magnitude if coefficient < 0 else magnitude
    low = -1024 if is_dc else -1023
    return max(low, min(1023, value))


def transform_block(block, transform):
    result = [0] * 64
    for row in range(8):
        for column in range(8):
            value = block[8 * row + column]
            out_row, out_column = row, column
            if transform & TRANSPOSE:
                out_row, out_column = column, row
            if transform & FLIP_HORIZONTAL and out_column & 1:
                value = -value
            if transform & FLIP_VERTICAL and out_row & 1:
                value = -value
            result[8 * out_row + out_column] = value
    return result


def ac_symbols(block):
    """Run/size symbols of a block in zigzag order as (symbol, value, size)."""
    last = 0
    for index in range(63, 0, -1):
        if block[ZIGZAG[index]]:
            last = index
            break
    symbols = []
    run = 0
    for index in range(1, last + 1):
        value = block[ZIGZAG[index]]
        if value == 0:
            run += 1
            continue
        while run >= 16:
            symbols.append((0xF0, 0, 0))
            run -= 16
        size = magnitude_size(value)
        symbols.append(((run << 4) | size, value, size))
        run = 0
    if last < 63:
        symbols.append((0x00, 0, 0))
    return symbols


def nonzero_bitmap(block):
    bitmap = 0
    for index, value in enumerate(block):
        if value:
            bitmap |= 1 << index
    return bitmap


# --------------------------------------------------------------------------
# Huffman codes
# --------------------------------------------------------------------------

def canonical_codes(bits, values):
    """Annex C code assignment: symbol -> (code, length)."""
    codes = {}
    code = 0
    position = 0
    for length in range(1, 17):
        for _ in range(bits[length - 1]):
            codes[values[position]] = (code, length)
            code += 1
            position += 1
        code <<= 1
    return codes


def decode_table_words(tables):
    """DECODE_VALUES (128 words) and DECODE_LIMITS (64 words) of four tables."""
    area = bytearray(1024)
    limits = [0] * 64
    for table, (bits, values) in enumerate(tables):
        base = 256 * table
        area[base:base + len(values)] = bytes(values)
        code = 0
        position = 0
        limit = 0
        for length in range(1, 17):
            count = bits[length - 1]
            offset = 0
            if count:
                offset = (base + position - code) % 1024
                code += count
                position += count
                limit = code << (16 - length)
            assert limit <= 0xFFFF
            limits[16 * table + length - 1] = limit | (offset << 16)
            code <<= 1
    values_words = [int.from_bytes(area[8 * word:8 * word + 8], "little") for word in range(128)]
    return values_words, limits


class DecodeTables:
    def __init__(self, values_words, limit_words):
        self.area = b"".join(word.to_bytes(8, "little") for word in values_words)
        self.limits = [[word & 0xFFFF for word in limit_words[16 * t:16 * t + 16]] for t in range(4)]
        self.offsets = [[(word >> 16) & 0x3FF for word in limit_words[16 * t:16 * t + 16]] for t in range(4)]


# --------------------------------------------------------------------------
# Entropy-coded segments
# --------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0

    def put(self, value, length):
        for shift in range(length - 1, -1, -1):
            self.accumulator = (self.accumulator << 1) | ((value >> shift) & 1)
            self.count += 1
            if self.count == 8:
                self._emit(self.accumulator)
                self.accumulator = 0
                self.count = 0

    def _emit(self, byte):
        self.data.append(byte)
        if byte == 0xFF:
            self.data.append(0x00)

    def flush(self):
        # Padding ones can complete an 0xFF byte, which is stuffed like any other.
        if self.count:
            self.put((1 << (8 - self.count)) - 1, 8 - self.count)
        return bytes(self.data)


def encode_block(writer, block, dc_difference, dc_codes, ac_codes):
    size = magnitude_size(dc_difference)
    writer.put(*dc_codes[size])
    writer.put(magnitude_bits(dc_difference, size), size)
    for symbol, value, size in ac_symbols(block):
        writer.put(*ac_codes[symbol])
        writer.put(magnitude_bits(value, size), size)


def interval_marker(interval_count, interval):
    if interval == interval_count - 1:
        return bytes([0xFF, MARKER_EOI])
    return bytes([0xFF, MARKER_RST0 + interval % 8])


def encode_scan(config, mcus, bad_block=None):
    """Input scan as a list of interval byte strings, each ending with its marker.

    mcus holds the input blocks in decode order, natural order, DC as the
    12-bit value. bad_block = (interval, block number in the interval) puts
    16 one bits in front of that block so that its DC code is invalid.
    """
    codes = [canonical_codes(*table) for table in INPUT_TABLES]
    components = mcu_components(config.layout)
    intervals = []
    for interval in range(config.interval_count):
        writer = BitWriter()
        predictors = [0, 0, 0]
        block_number = 0
        for mcu in config.interval_mcus(interval):
            for index, block in enumerate(mcus[mcu]):
                component = components[index]
                table_class = component_class(component)
                difference = wrap12(block[0] - predictors[component])
                if difference == -2048:
                    raise ValueError("DC step of 2048 has no baseline code")
                predictors[component] = block[0]
                if bad_block == (interval, block_number):
                    writer.put(0xFFFF, 16)
                encode_block(writer, block, difference, codes[table_class], codes[2 + table_class])
                block_number += 1
        marker = interval_marker(config.interval_count, interval)
        intervals.append(writer.flush() + marker)
    return intervals


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    @property
    def length(self):
        return 8 * len(self.data)

    def peek(self, count):
        value = 0
        for index in range(self.position, self.position + count):
            bit = 1
            if index < self.length:
                bit = (self.data[index >> 3] >> (7 - (index & 7))) & 1
            value = (value << 1) | bit
        return value

    def take(self, count):
        value = self.peek(count)
        self.position += count
        return value


def unstuff(segment):
    """Interval bytes less the marker and the stuffed zero bytes."""
    if len(segment) < 2 or segment[-2] != 0xFF:
        raise ValueError("interval does not end with a marker")
    data = bytearray()
    index = 0
    body = segment[:-2]
    while index < len(body):
        data.append(body[index])
        if body[index] == 0xFF:
            if index + 1 >= len(body) or body[index + 1] != 0x00:
                raise ValueError("0xFF without a stuffed zero")
            index += 1
        index += 1
    return bytes(data)


def decode_symbol(reader, tables, table):
    # Data that ends where a symbol starts ends before the interval's last
    # MCU, which is a marker error and not a failed match.
    if reader.position >= reader.length:
        raise TranscodeError(ERROR_MARKER)
    window = reader.peek(16)
    for length in range(1, 17):
        if tables.limits[table][length - 1] > window:
            code = window >> (16 - length)
            reader.position += length
            return tables.area[(tables.offsets[table][length - 1] + code) % 1024]
    raise TranscodeError(ERROR_NO_CODE)


def decode_interval(config, segment, tables, interval):
    """Decoded input blocks of one interval, DC as the 12-bit value."""
    reader = BitReader(unstuff(segment))
    components = mcu_components(config.layout)
    predictors = [0, 0, 0]
    blocks = []
    for _ in config.interval_mcus(interval):
        for component in components:
            table_class = component_class(component)
            block = [0] * 64
            size = decode_symbol(reader, tables, table_class)
            if size > 11:
                raise TranscodeError(ERROR_SIZE)
            difference = extend(reader.take(size), size)
            predictors[component] = wrap12(predictors[component] + difference)
            block[0] = predictors[component]
            index = 1
            while index < 64:
                symbol = decode_symbol(reader, tables, 2 + table_class)
                run = symbol >> 4
                size = symbol & 15
                if size == 0:
                    if run != 15:
                        break
                    if index + 16 > 64:
                        raise TranscodeError(ERROR_RUN)
                    index += 16
                    continue
                if size > 10:
                    raise TranscodeError(ERROR_SIZE)
                index += run
                if index > 63:
                    raise TranscodeError(ERROR_RUN)
                block[ZIGZAG[index]] = extend(reader.take(size), size)
                index += 1
            if reader.position > reader.length:
                raise TranscodeError(ERROR_MARKER)
            blocks.append(block)
    return blocks


# --------------------------------------------------------------------------
# Input chunks
# --------------------------------------------------------------------------

def split_interval(segment, sizes=None):
    """Chunks of at most 256 bytes. The last one holds the whole marker."""
    chunks = []
    position = 0
    while position < len(segment):
        left = len(segment) - position
        size = min(left, CHUNK_BYTES if sizes is None else sizes())
        if left - size == 1:
            size = size - 1 if size > 1 else 2
        chunks.append(segment[position:position + size])
        position += size
    return chunks


def interleave_chunks(intervals, sizes=None):
    """(lane, bytes) chunks, one chunk per lane in turn."""
    queues = [[] for _ in range(LANES)]
    for interval, segment in enumerate(intervals):
        queues[interval % LANES].extend(split_interval(segment, sizes))
    chunks = []
    while any(queues):
        for lane in range(LANES):
            if queues[lane]:
                chunks.append((lane, queues[lane].pop(0)))
    return chunks


def chunk_beats(chunks):
    """bits_in beats as (tdata, tkeep, tdest, tlast)."""
    beats = []
    for lane, chunk in chunks:
        for start in range(0, len(chunk), 16):
            piece = chunk[start:start + 16]
            last = start + 16 >= len(chunk)
            beats.append((int.from_bytes(piece, "little"), (1 << len(piece)) - 1, lane, int(last)))
    return beats


def beats_to_chunks(beats):
    chunks = []
    current = bytearray()
    for data, keep, lane, last in beats:
        count = keep.bit_length()
        current += data.to_bytes(16, "little")[:count]
        if last:
            chunks.append((lane, bytes(current)))
            current = bytearray()
    return chunks


def parse_chunks(config, chunks):
    """Steers chunks to lanes and checks the markers. Intervals by number."""
    expected = list(range(LANES))
    buffers = [bytearray() for _ in range(LANES)]
    intervals = {}
    for lane, chunk in chunks:
        interval = expected[lane]
        if interval >= config.interval_count:
            raise TranscodeError(ERROR_NO_INTERVAL, lane, interval)
        buffers[lane] += chunk
        if len(chunk) >= 2 and chunk[-2] == 0xFF and chunk[-1] != 0x00:
            marker = interval_marker(config.interval_count, interval)
            if chunk[-2:] != marker:
                raise TranscodeError(ERROR_WRONG_MARKER, lane, interval)
            intervals[interval] = bytes(buffers[lane])
            buffers[lane] = bytearray()
            expected[lane] += LANES
    return intervals


# --------------------------------------------------------------------------
# Pass 1
# --------------------------------------------------------------------------

class OutputBlock:
    def __init__(self, component, x, y, coefficients):
        self.component = component
        self.x = x
        self.y = y
        self.coefficients = coefficients

    @property
    def key(self):
        return (self.component, self.x, self.y)


class Pass1Result:
    def __init__(self):
        self.blocks = []
        self.histograms = [[[0, 0] for _ in range(256)] for _ in range(LANES)]
        self.error = None


def count(histogram, address, table_class):
    histogram[address][table_class] = min(COUNT_MAX, histogram[address][table_class] + 1)


def run_pass1(config, chunks, tables, ratios):
    """Pass 1 from the bits_in chunks. ratios[p] = (class 0, class 1), Q4.10."""
    result = Pass1Result()
    try:
        segments = parse_chunks(config, chunks)
    except TranscodeError as error:
        result.error = error
        return result

    components = mcu_components(config.layout)
    for interval in range(config.interval_count):
        lane = interval % LANES
        if interval not in segments:
            continue
        try:
            decoded = decode_interval(config, segments[interval], tables, interval)
        except TranscodeError as error:
            error.lane = lane
            error.interval = interval
            result.error = error
            return result

        histogram = result.histograms[lane]
        predictors = [0, 0, 0]
        mcus = list(config.interval_mcus(interval))
        for number, block in enumerate(decoded):
            mcu = mcus[number // len(components)]
            index = number % len(components)
            component = components[index]
            table_class = component_class(component)
            quantized = [requantize(block[p], ratios[p][table_class], p == 0) for p in range(64)]

            difference = quantized[0] - predictors[component]
            predictors[component] = quantized[0]
            count(histogram, 16 * magnitude_size(difference) + 15, table_class)

            coefficients = transform_block(quantized, config.transform)
            for symbol, _, _ in ac_symbols(coefficients):
                count(histogram, symbol, table_class)

            result.blocks.append((mcu, OutputBlock(*output_block_position(config, mcu, index), coefficients)))

    # Blocks of one input MCU leave in the order of the output MCU
    result.blocks.sort(key=lambda item: (item[0], output_mcu_index(config, *item[1].key)))
    result.blocks = [block for _, block in result.blocks]
    return result


# --------------------------------------------------------------------------
# Table build
# --------------------------------------------------------------------------

def merge_histograms(histograms):
    merged = [[0, 0] for _ in range(256)]
    for address in range(256):
        for table_class in range(2):
            total = sum(histogram[address][table_class] for histogram in histograms)
            merged[address][table_class] = min(COUNT_MAX, total)
    return merged


def dc_candidates(merged, table_class):
    return [(max(1, merged[16 * size + 15][table_class]), size) for size in range(12)]


def ac_candidates(merged, table_class):
    symbols = [0x00, 0xF0] + [address for address in range(256) if 1 <= address & 15 <= 10]
    counted = [(merged[symbol][table_class], symbol) for symbol in symbols]
    if not any(frequency for frequency, _ in counted):
        return [(1, 0x00)]
    return [(frequency, symbol) for frequency, symbol in counted if frequency]


def code_lengths(weights):
    """Moffat and Katajainen, in place, on weights sorted ascending."""
    a = list(weights)
    n = len(a)
    a[0] += a[1]
    root = 0
    leaf = 2
    for next_node in range(1, n - 1):
        if leaf >= n or a[root] < a[leaf]:
            a[next_node] = a[root]
            a[root] = next_node
            root += 1
        else:
            a[next_node] = a[leaf]
            leaf += 1
        if leaf >= n or (root < next_node and a[root] < a[leaf]):
            a[next_node] += a[root]
            a[root] = next_node
            root += 1
        else:
            a[next_node] += a[leaf]
            leaf += 1

    a[n - 2] = 0
    for next_node in range(n - 3, -1, -1):
        a[next_node] = a[a[next_node]] + 1

    available = 1
    used = 0
    depth = 0
    root = n - 2
    next_node = n - 1
    while available > 0:
        while root >= 0 and a[root] == depth:
            used += 1
            root -= 1
        while available > used:
            a[next_node] = depth
            next_node -= 1
            available -= 1
        available = 2 * used
        depth += 1
        used = 0
    return a


def limit_lengths(bits):
    """Annex K.3 (Figure K.3) from length 63 down to 17, then the pseudo-symbol."""
    bits = list(bits)
    for length in range(MAX_CODE_LENGTH, 16, -1):
        while bits[length] > 0:
            shorter = length - 2
            while bits[shorter] == 0:
                shorter -= 1
            bits[length] -= 2
            bits[length - 1] += 1
            bits[shorter + 1] += 2
            bits[shorter] -= 1
            assert bits[length] >= 0
    length = 16
    while bits[length] == 0:
        length -= 1
    bits[length] -= 1
    return bits


class HuffmanTable:
    def __init__(self, candidates):
        ordered = sorted(candidates)
        weights = [1] + [frequency for frequency, _ in ordered]
        symbols = [PSEUDO_SYMBOL] + [symbol for _, symbol in ordered]

        lengths = code_lengths(weights)
        bits = [0] * (MAX_CODE_LENGTH + 1)
        for length in lengths:
            assert 1 <= length <= MAX_CODE_LENGTH
            bits[length] += 1
        self.bits = limit_lengths(bits)[1:17]

        self.values = symbols[:0:-1]
        assert sum(self.bits) == len(self.values)
        self.codes = canonical_codes(self.bits, self.values)


class BuildResult:
    def __init__(self, histograms):
        merged = merge_histograms(histograms)
        self.dc = [HuffmanTable(dc_candidates(merged, table_class)) for table_class in range(2)]
        self.ac = [HuffmanTable(ac_candidates(merged, table_class)) for table_class in range(2)]

    def encode_words(self):
        words = [0] * 256
        for table_class in range(2):
            entries = [(16 * size + 15, code) for size, code in self.dc[table_class].codes.items()]
            entries += list(self.ac[table_class].codes.items())
            for address, (code, length) in entries:
                words[address] |= (code | (length << 16)) << (32 * table_class)
        return words

    def dht_segment(self):
        tables = [(0x00, self.dc[0]), (0x10, self.ac[0]), (0x01, self.dc[1]), (0x11, self.ac[1])]
        body = bytearray()
        for class_and_number, table in tables:
            body.append(class_and_number)
            body += bytes(table.bits)
            body += bytes(table.values)
        length = 2 + len(body)
        return bytes([0xFF, 0xC4, length >> 8, length & 0xFF]) + bytes(body)


# --------------------------------------------------------------------------
# Pass 2
# --------------------------------------------------------------------------

def order_blocks(config, blocks):
    by_position = {block.key: block for block in blocks}
    return [by_position[key] for key in output_order(config)]


def run_pass2(config, ordered_blocks, build):
    dc_codes = [build.dc[table_class].codes for table_class in range(2)]
    ac_codes = [build.ac[table_class].codes for table_class in range(2)]
    per_mcu = blocks_per_mcu(config.out_layout)
    interval_blocks = config.out_restart * per_mcu
    stream = bytearray()
    for interval in range(config.out_interval_count):
        writer = BitWriter()
        predictors = [0, 0, 0]
        for block in ordered_blocks[interval * interval_blocks:(interval + 1) * interval_blocks]:
            table_class = component_class(block.component)
            difference = block.coefficients[0] - predictors[block.component]
            predictors[block.component] = block.coefficients[0]
            encode_block(writer, block.coefficients, difference, dc_codes[table_class], ac_codes[table_class])
        stream += writer.flush()
        stream += interval_marker(config.out_interval_count, interval)
    return bytes(stream)


# --------------------------------------------------------------------------
# Stream beats and table words
# --------------------------------------------------------------------------

def packet_beats(packet):
    """bits_out beats as (tdata, tkeep)."""
    beats = []
    for start in range(0, len(packet), 16):
        piece = packet[start:start + 16]
        beats.append((int.from_bytes(piece, "little"), (1 << len(piece)) - 1))
    return beats


def block_beats(block):
    header = block.x | (block.y << 16) | (block.component << 32)
    header |= nonzero_bitmap(block.coefficients) << 64
    beats = [header]
    for beat in range(4):
        data = 0
        for slot in range(16):
            value = block.coefficients[16 * beat + slot] & 0xFFFF
            data |= value << (16 * slot)
        beats.append(data)
    return beats


def beats_to_block(beats):
    header = beats[0]
    coefficients = []
    for beat in beats[1:]:
        for slot in range(16):
            value = (beat >> (16 * slot)) & 0xFFFF
            coefficients.append(value - 0x10000 if value & 0x8000 else value)
    return OutputBlock((header >> 32) & 3, header & 0x1FFF, (header >> 16) & 0x1FFF, coefficients), header >> 64


def ratio_words(ratios):
    return [ratios[p][0] | (ratios[p][1] << 14) for p in range(64)]


def histogram_words(histogram):
    return [histogram[address][0] | (histogram[address][1] << 32) for address in range(256)]


def table_writes(table, words):
    writes = [(REG_TABLE_ADDR, table << 24)]
    for word in words:
        writes.append((REG_TABLE_DATA, word & 0xFFFFFFFF))
        writes.append((REG_TABLE_DATA, word >> 32))
    return writes
