#!/usr/bin/env python3
# ==========================================================================
# check_model.py : self-test of the model against the case files
# ==========================================================================

import argparse
import heapq
import os
import sys

import fitzroy_model as model
import make_cases

AC_SYMBOLS = set(make_cases.AC_SYMBOLS)
HEADER_RESERVED = ((1 << 256) - 1) ^ (((1 << 64) - 1) << 64) ^ (3 << 32) ^ (0x1FFF << 16) ^ 0x1FFF


# --------------------------------------------------------------------------
# File access
# --------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word does not match" % path)
    return words[1:]


def packet_bytes(words):
    data = bytearray()
    for index, word in enumerate(words):
        keep = word >> 128
        count = keep.bit_length()
        if keep != (1 << count) - 1 or (count != 16 and index != len(words) - 1):
            raise ValueError("tkeep %04x on beat %d" % (keep, index))
        data += (word & ((1 << 128) - 1)).to_bytes(16, "little")[:count]
    return bytes(data)


def table_loads(writes):
    tables = {}
    table = None
    halves = []
    for address, data in writes:
        if address == model.REG_TABLE_ADDR:
            table = (data >> 24) & 7
            tables[table] = []
            halves = []
        elif address == model.REG_TABLE_DATA:
            halves.append(data)
            if len(halves) == 2:
                tables[table].append(halves[0] | (halves[1] << 32))
                halves = []
    return tables


# --------------------------------------------------------------------------
# Independent Huffman decode of a packet
# --------------------------------------------------------------------------

def parse_dht(segment):
    if segment[:2] != b"\xff\xc4":
        raise ValueError("DHT packet does not start with FF C4")
    length = (segment[2] << 8) | segment[3]
    if length != len(segment) - 2:
        raise ValueError("DHT length %d for %d bytes" % (length, len(segment) - 2))
    tables = {}
    position = 4
    for expected in (0x00, 0x10, 0x01, 0x11):
        if segment[position] != expected:
            raise ValueError("DHT table %02x where %02x was expected" % (segment[position], expected))
        bits = list(segment[position + 1:position + 17])
        values = list(segment[position + 17:position + 17 + sum(bits)])
        tables[expected] = (bits, values)
        position += 17 + sum(bits)
    if position != len(segment):
        raise ValueError("DHT has trailing bytes")
    return tables


def code_map(bits, values):
    codes = {}
    code = 0
    position = 0
    for length in range(1, 17):
        for _ in range(bits[length - 1]):
            codes[(length, code)] = values[position]
            position += 1
            code += 1
        code <<= 1
    return codes


def split_packet(packet):
    intervals = []
    current = bytearray()
    index = 0
    while index < len(packet):
        byte = packet[index]
        if byte != 0xFF:
            current.append(byte)
            index += 1
            continue
        following = packet[index + 1]
        if following == 0x00:
            current.append(0xFF)
        else:
            intervals.append((bytes(current), following))
            current = bytearray()
        index += 2
    if current:
        raise ValueError("bytes after the last marker")
    return intervals


def read_symbol(reader, codes):
    code = 0
    for length in range(1, 17):
        code = (code << 1) | reader.take(1)
        if (length, code) in codes:
            return codes[(length, code)]
    raise ValueError("no code at bit %d" % reader.position)


def decode_packet(config, packet, tables):
    dc = [code_map(*tables[0x00]), code_map(*tables[0x01])]
    ac = [code_map(*tables[0x10]), code_map(*tables[0x11])]
    components = model.mcu_components(config.out_layout)
    intervals = split_packet(packet)
    if len(intervals) != config.out_interval_count:
        raise ValueError("%d output intervals, %d expected" % (len(intervals), config.out_interval_count))
    blocks = []
    for number, (data, marker) in enumerate(intervals):
        expected = 0xD9 if number == len(intervals) - 1 else 0xD0 + number % 8
        if marker != expected:
            raise ValueError("marker %02x after interval %d" % (marker, number))
        reader = model.BitReader(data)
        predictors = [0, 0, 0]
        first = number * config.out_restart
        for _ in range(first, min(first + config.out_restart, config.total_mcus)):
            for component in components:
                table_class = model.component_class(component)
                block = [0] * 64
                size = read_symbol(reader, dc[table_class])
                predictors[component] += model.extend(reader.take(size), size)
                block[0] = predictors[component]
                index = 1
                while index < 64:
                    symbol = read_symbol(reader, ac[table_class])
                    if symbol == 0x00:
                        break
                    index += symbol >> 4
                    size = symbol & 15
                    if size:
                        block[model.ZIGZAG[index]] = model.extend(reader.take(size), size)
                    index += 1
                blocks.append(block)
        padding = reader.length - reader.position
        if not 0 <= padding < 8 or reader.take(padding) != (1 << padding) - 1:
            raise ValueError("interval %d is not padded with ones" % number)
    return blocks


# --------------------------------------------------------------------------
# Case checks
# --------------------------------------------------------------------------

class Checker:
    def __init__(self, folder, data, corrupt):
        self.folder = folder
        self.data = data
        self.config = data.case.config
        self.failures = []
        self.loads = {}
        self.decoded = {}
        self.tables = {}
        self.expected = {}
        self.files = {name: read_hex(os.path.join(folder, name + ".hex")) for name in make_cases.FILE_WIDTHS}
        if corrupt and self.files["bits_in"]:
            self.files["bits_in"] = corrupt_beats(self.files["bits_in"])

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def run(self):
        checks = [self.check_fresh, self.check_setup, self.check_input, self.check_tables,
                  self.check_pass1, self.check_output]
        for check in checks:
            try:
                check()
            except (ValueError, KeyError, IndexError, model.TranscodeError) as error:
                self.failures.append("%s: %s" % (check.__name__, error))
        return self.failures

    def check_fresh(self):
        for name, words in self.data.files().items():
            with open(os.path.join(self.folder, name + ".hex")) as handle:
                text = handle.read()
            self.expect(text == make_cases.hex_lines(make_cases.FILE_WIDTHS[name], words),
                        "%s.hex differs from the generator" % name)

    def check_setup(self):
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in self.files["setup"]]
        self.expect(writes[:3] == self.config.register_writes(), "IMAGE, FORMAT or RESTART write")
        self.loads = table_loads(writes)
        self.expect([len(self.loads.get(table, [])) for table in range(3)] == [128, 64, 64],
                    "decode and ratio table lengths")
        kind, error, start = self.files["expect"]
        self.expect(kind == self.data.case.kind, "kind %d" % kind)
        self.expect(start == (model.CONTROL_BUILD if kind == make_cases.KIND_BUILD else model.CONTROL_START1),
                    "start command %x" % start)

    def check_input(self):
        if self.data.case.kind == make_cases.KIND_BUILD:
            self.expect(not self.files["bits_in"], "bits_in in a BUILD case")
            return
        tables = model.DecodeTables(self.loads[0], self.loads[1])
        beats = []
        for word in self.files["bits_in"]:
            keep = (word >> 128) & 0xFFFF
            last = (word >> 146) & 1
            self.expect(keep == 0xFFFF or (last and keep == (1 << keep.bit_length()) - 1),
                        "bits_in tkeep %04x" % keep)
            beats.append((word & ((1 << 128) - 1), keep, (word >> 144) & 3, last))
        chunks = model.beats_to_chunks(beats)
        expected_error = self.files["expect"][1]
        for lane, chunk in chunks:
            self.expect(len(chunk) <= model.CHUNK_BYTES, "chunk of %d bytes" % len(chunk))
        try:
            segments = model.parse_chunks(self.config, chunks)
        except model.TranscodeError as error:
            self.expect(error.register() == expected_error, "order error %08x, expected %08x"
                        % (error.register(), expected_error))
            return

        components = len(model.mcu_components(self.config.layout))
        self.decoded = {}
        found = 0
        for interval, segment in sorted(segments.items()):
            mcus = self.config.interval_mcus(interval)
            try:
                blocks = model.decode_interval(self.config, segment, tables, interval)
            except model.TranscodeError as error:
                error.lane = interval % model.LANES
                error.interval = interval
                found = found or error.register()
                continue
            self.decoded[interval] = blocks
            generated = [block for mcu in mcus for block in self.data.mcus[mcu]]
            mismatches = sum(1 for got, want in zip(blocks, generated) if got != want)
            self.expect(len(blocks) == len(mcus) * components and mismatches == 0,
                        "interval %d decodes to %d differing blocks" % (interval, mismatches))
        self.expect(found == expected_error, "decode error %08x, expected %08x" % (found, expected_error))
        if not expected_error:
            self.expect(len(segments) == self.config.interval_count, "intervals missing from bits_in")

    def check_tables(self):
        if self.data.case.kind == make_cases.KIND_ERROR:
            return
        lanes = self.files["hist"]
        self.expect(len(lanes) == 4 * 256, "hist.hex length")
        histograms = [[[word & 0xFFFFFFFF, word >> 32] for word in lanes[256 * lane:256 * lane + 256]]
                      for lane in range(4)]
        if self.data.case.kind == make_cases.KIND_BUILD:
            self.expect(all(lanes[256 * lane:256 * lane + 256] == self.loads[4] for lane in range(4)),
                        "loaded histogram not in every lane")
        merged = [[min(model.COUNT_MAX, sum(h[address][table_class] for h in histograms))
                   for table_class in range(2)] for address in range(256)]

        self.tables = parse_dht(packet_bytes(self.files["dht"]))
        encode = self.files["encode"]
        expected_words = [0] * 256
        for number, (bits, values) in self.tables.items():
            table_class = number & 1
            is_ac = number >> 4
            longest = max(length for length in range(1, 17) if bits[length - 1])
            kraft = sum(bits[length - 1] << (16 - length) for length in range(1, 17))
            self.expect(kraft + (1 << (16 - longest)) == 1 << 16, "table %02x misses Kraft equality" % number)
            self.expect(len(set(values)) == len(values), "table %02x repeats a symbol" % number)

            frequencies = []
            for value in values:
                address = value if is_ac else 16 * value + 15
                self.expect((value in AC_SYMBOLS) if is_ac else value <= 11,
                            "table %02x symbol %02x" % (number, value))
                frequencies.append(merged[address][table_class])
            if is_ac:
                counted = sorted(symbol for symbol in AC_SYMBOLS if merged[symbol][table_class])
                if not counted:
                    counted = [0x00]
                    frequencies = [1]
            else:
                counted = list(range(12))
                frequencies = [max(1, frequency) for frequency in frequencies]
            self.expect(sorted(values) == counted, "table %02x symbols differ from the counted ones" % number)
            ranks = list(zip(frequencies, values))
            self.expect(ranks == sorted(ranks, reverse=True), "table %02x HUFFVAL order" % number)

            lengths = [length for length in range(1, 17) for _ in range(bits[length - 1])]
            cost = sum(f * l for f, l in zip(frequencies, lengths)) + longest
            if longest <= 14:
                self.expect(cost == optimal_cost([1] + frequencies), "table %02x is not optimal" % number)

            for (length, code), value in code_map(bits, values).items():
                address = value if is_ac else 16 * value + 15
                expected_words[address] |= (code | (length << 16)) << (32 * table_class)
        self.expect(encode == expected_words, "encode.hex differs from the DHT packet")

    def check_pass1(self):
        if self.data.case.kind != make_cases.KIND_FULL:
            for name in ("coef_out", "coef_in", "bits_out"):
                self.expect(not self.files[name], "%s.hex in a case without pass 2" % name)
            return
        ratios = [(word & 0x3FFF, (word >> 14) & 0x3FFF) for word in self.loads[2]]
        expected = {}
        histograms = [[[0, 0] for _ in range(256)] for _ in range(4)]
        components = model.mcu_components(self.config.layout)
        for interval, blocks in self.decoded.items():
            predictors = [0, 0, 0]
            histogram = histograms[interval % model.LANES]
            mcus = self.config.interval_mcus(interval)
            for number, block in enumerate(blocks):
                index = number % len(components)
                component = components[index]
                table_class = model.component_class(component)
                output = [0] * 64
                for row in range(8):
                    for column in range(8):
                        value = scale(block[8 * row + column], ratios[8 * row + column][table_class],
                                      row == 0 and column == 0)
                        if self.config.transform & 4:
                            row_out, column_out = column, row
                        else:
                            row_out, column_out = row, column
                        flips = (self.config.transform & 1 and column_out & 1) + \
                                (self.config.transform & 2 and row_out & 1)
                        output[8 * row_out + column_out] = -value if flips == 1 else value
                step = output[0] - predictors[component]
                predictors[component] = output[0]
                histogram[16 * abs(step).bit_length() + 15][table_class] += 1
                for symbol, _, _ in model.ac_symbols(output):
                    histogram[symbol][table_class] += 1
                mcu = mcus[number // len(components)]
                key = model.output_block_position(self.config, mcu, index)
                expected[key] = output

        words = [h[address][0] | (h[address][1] << 32) for h in histograms for address in range(256)]
        self.expect(words == self.files["hist"], "hist.hex differs from a recount")

        received = {}
        coef_out = self.files["coef_out"]
        for start in range(0, len(coef_out), 5):
            block, bitmap = model.beats_to_block(coef_out[start:start + 5])
            self.expect(coef_out[start] & HEADER_RESERVED == 0, "header bits of block %s" % (block.key,))
            self.expect(block.key not in received, "block %s sent twice" % (block.key,))
            self.expect(bitmap == model.nonzero_bitmap(block.coefficients), "bitmap of block %s" % (block.key,))
            received[block.key] = block.coefficients
        self.expect(received == expected, "coef_out.hex differs from the decoded input")
        self.expected = expected

    def check_output(self):
        if self.data.case.kind != make_cases.KIND_FULL:
            return
        coef_in = self.files["coef_in"]
        blocks = []
        for start in range(0, len(coef_in), 5):
            block, bitmap = model.beats_to_block(coef_in[start:start + 5])
            self.expect(coef_in[start] & HEADER_RESERVED == 0, "header bits of block %s" % (block.key,))
            self.expect(bitmap == model.nonzero_bitmap(block.coefficients), "bitmap of block %s" % (block.key,))
            blocks.append(block)
        order = model.output_order(self.config)
        self.expect([block.key for block in blocks] == order, "coef_in.hex is not in output order")
        self.expect(all(self.expected.get(block.key) == block.coefficients for block in blocks),
                    "coef_in.hex blocks differ from coef_out.hex")
        decoded = decode_packet(self.config, packet_bytes(self.files["bits_out"]), self.tables)
        mismatches = sum(1 for got, block in zip(decoded, blocks) if got != block.coefficients)
        self.expect(len(decoded) == len(blocks) and mismatches == 0,
                    "bits_out.hex decodes to %d differing blocks" % mismatches)


def scale(coefficient, ratio, is_dc):
    magnitude = (abs(coefficient) * ratio + 512) >> 10
    value = -magnitude if coefficient < 0 else magnitude
    return max(-1024 if is_dc else -1023, min(1023, value))


def optimal_cost(weights):
    heap = list(weights)
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        pair = heapq.heappop(heap) + heapq.heappop(heap)
        cost += pair
        heapq.heappush(heap, pair)
    return cost


def corrupt_beats(words):
    # One data bit in the middle of the first beat of the stream
    words = list(words)
    words[0] ^= 1 << 67
    return words


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the model and the case files.")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--cases", default=default, help="case folder")
    parser.add_argument("--corrupt", action="store_true", help="flip one input bit in every case")
    arguments = parser.parse_args()

    failed = 0
    for case in make_cases.CASES:
        data = make_cases.CaseData(case)
        failures = Checker(os.path.join(arguments.cases, case.name), data, arguments.corrupt).run()
        print("%-16s %s" % (case.name, "FAIL" if failures else "ok"))
        for message in failures:
            print("    " + message)
        failed += bool(failures)

    # Negative test
    if not arguments.corrupt:
        workload = make_cases.CaseData(make_cases.CASES[0])
        failures = Checker(os.path.join(arguments.cases, "workload"), workload, True).run()
        detected = bool(failures)
        print("%-16s %s" % ("corrupted input", "detected" if detected else "FAIL (not detected)"))
        failed += not detected

    print("%d of %d cases failed" % (failed, len(make_cases.CASES)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
