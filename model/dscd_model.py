"""Bit-exact reference model of the Degu-DSCD slice codec, scaler and mosaic writer.

The functions below are used by the unit and top-level benches, so their
signatures stay as they are:

    encode_slice(rgb, width, height, target, init_qp, column=0, source=0, block_plan=None)
        rgb is a height x width x 3 uint8 array. Returns one Chunk per line,
        a list of 32-bit words with the header first. A Chunk also carries
        .source, .line and .first_of_picture for stream packing. block_plan,
        if given, is called as block_plan(line, group) for every group and
        returns a BP vector (3 to 10) that the group is coded with, or None
        to leave the choice to the encoder.
    decode_chunks(chunks, width, height, target, init_qp)
        Parses the chunks from their bits alone and returns (pixels, groups):
        a height x width x 3 uint8 array and one dict per group with the
        decoder state (line, group, qp, mode, vector, sizes, bits, fullness).
    scale(decoded, h, v)
        Scaled lines as an array of (kept lines) x floor(width / h) x 3.
    frame_writes(scaled, wbase, wstride)
        Dict of byte address to byte value (packed RGB888, byte 0 red).
    line_bursts(scaled, wbase, wstride)
        AXI bursts of one window in issue order: (address, beats, strobes of
        the last beat).

SliceDecoder decodes one picture chunk by chunk, as the RTL decoder sees
the chunks after the parser (repair_chunk gives the parser's view of short,
long and oversized packets). workload_cycles gives the cycles of a run of
lines from the port limits, with both decoders keeping and dropping lines in
step.
"""

import numpy as np

LANE_MAX = (255, 511, 511)
LANE_MID = (128, 256, 256)
LANE_SIZE_MAX = (9, 10, 10)
LANE_PREFIX_MAX = (18, 20, 20)

QP_MIN = (0, 0, 0, 1, 2, 4, 6, 8)
QP_MAX = (2, 4, 6, 8, 10, 12, 14, 15)

HISTORY_SIZE = 32
MAX_PAYLOAD_WORDS = 480

MODE_MMAP = "mmap"
MODE_BP = "bp"
MODE_ICH = "ich"


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Colour transform

def rgb_to_ycocg(rgb):
    rgb = np.asarray(rgb, dtype=np.int32)
    r = rgb[..., 0]
    g = rgb[..., 1]
    b = rgb[..., 2]
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return np.stack([y, co + 256, cg + 256], axis=-1)


def ycocg_to_rgb(components):
    components = np.asarray(components, dtype=np.int32)
    co = components[..., 1] - 256
    cg = components[..., 2] - 256
    t = components[..., 0] - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = co + b
    return np.clip(np.stack([r, g, b], axis=-1), 0, 255).astype(np.uint8)


# Quantization

def qlevel(qp, lane):
    return qp >> 1 if lane == 0 else (qp + 1) >> 1


def quantize(error, ql):
    half = (1 << ql) >> 1
    if error >= 0:
        return (error + half) >> ql
    return -((-error + half) >> ql)


def dequantize(prediction, q, ql, lane):
    return clamp(prediction + (q << ql), 0, LANE_MAX[lane])


def residual_size(values):
    size = 0
    for q in values:
        while size == 0 and q != 0 or size > 0 and not -(1 << (size - 1)) <= q < (1 << (size - 1)):
            size += 1
    return size


def prefix_length(size, predicted):
    d = size - predicted
    ones = 2 * d - 1 if d > 0 else -2 * d
    return ones + 1


def unit_bits(size, predicted):
    return prefix_length(size, predicted) + 3 * size


# Bit strings

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def put_prefix(self, size, predicted):
        ones = prefix_length(size, predicted) - 1
        self.bits.extend([1] * ones)
        self.bits.append(0)

    def words(self):
        padded = self.bits + [0] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(padded), 32):
            word = 0
            for bit in padded[start:start + 32]:
                word = (word << 1) | bit
            result.append(word)
        return result


class BitReader:
    """Reads one segment MSB first. Bits past the segment end read as 0."""

    def __init__(self, words, prefix_max):
        self.words = list(words)
        self.position = 0
        self.prefix_max = prefix_max

    def bit(self):
        index = self.position >> 5
        self.position += 1
        if index >= len(self.words):
            return 0
        return (self.words[index] >> (31 - ((self.position - 1) & 31))) & 1

    def get(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def get_signed(self, width):
        if width == 0:
            return 0
        value = self.get(width)
        if value >> (width - 1):
            value -= 1 << width
        return value

    def get_prefix(self):
        ones = 0
        while ones < self.prefix_max and self.bit():
            ones += 1
        # The bit after the longest prefix ends it, whatever its value
        if ones == self.prefix_max:
            self.bit()
        return (ones + 1) >> 1 if ones & 1 else -(ones >> 1)


# Colour history

class History:
    def __init__(self):
        self.entries = [(0, 256, 256)] * HISTORY_SIZE

    def find(self, pixel):
        try:
            return self.entries.index(pixel)
        except ValueError:
            return None

    def take(self, index):
        pixel = self.entries.pop(index)
        self.entries.insert(0, pixel)
        return pixel

    def push(self, pixels):
        for pixel in pixels:
            self.entries.insert(0, pixel)
        del self.entries[HISTORY_SIZE:]


# Decoder state shared by encoder and decoder

class SliceState:
    """Picture state of one slice decoder. The encoder drives the same object,
    so its reconstruction is the decoder's by construction."""

    def __init__(self, width, target, init_qp):
        if not 3 <= width <= 1280:
            raise ValueError("slice width must be 3 to 1280")
        self.width = width
        self.groups = (width + 2) // 3
        self.target = target
        self.init_qp = init_qp
        self.start_picture()

    def start_picture(self):
        self.qp = self.init_qp
        self.fullness = 0
        self.history = History()
        self.line = 0
        self.above = None
        self.clamped_sizes = 0
        self.start_line()

    def start_line(self):
        positions = 3 * self.groups
        self.current = [[0] * positions for _ in range(3)]
        self.predicted_size = [0, 0, 0]
        self.group = 0

    def end_line(self):
        self.above = self.current
        self.line += 1
        self.start_line()

    def ql(self, lane):
        return qlevel(self.qp, lane)

    def left(self, lane):
        h = self.group
        if h > 0:
            return self.current[lane][3 * h - 1]
        if self.above is not None:
            return self.above[lane][0]
        return LANE_MID[lane]

    def mmap_predictions(self, lane):
        a = self.left(lane)
        if self.above is None:
            return [a, a, a]
        h = self.group
        up = self.above[lane]
        c = up[3 * h - 1] if h > 0 else up[0]
        result = []
        low = high = a
        for i in range(3):
            b = up[3 * h + i]
            low = min(low, b)
            high = max(high, b)
            result.append(clamp(a + b - c, low, high))
        return result

    def bp_predictions(self, lane, vector):
        result = []
        for i in range(3):
            x = 3 * self.group + i - vector
            result.append(self.current[lane][x] if x >= 0 else LANE_MID[lane])
        return result

    def predictions(self, mode, vector):
        if mode == MODE_BP:
            return [self.bp_predictions(lane, vector) for lane in range(3)]
        return [self.mmap_predictions(lane) for lane in range(3)]

    def reconstruct(self, mode, vector, residuals):
        """residuals[lane][i]. Returns reconstructed pixels as (Y, Co', Cg') tuples."""
        predicted = self.predictions(mode, vector)
        lanes = []
        for lane in range(3):
            ql = self.ql(lane)
            lanes.append([dequantize(predicted[lane][i], residuals[lane][i], ql, lane)
                          for i in range(3)])
        return [tuple(lanes[lane][i] for lane in range(3)) for i in range(3)]

    def commit(self, mode, pixels, sizes, bits):
        h = self.group
        for i, pixel in enumerate(pixels):
            for lane in range(3):
                self.current[lane][3 * h + i] = pixel[lane]
        if mode != MODE_ICH:
            self.history.push(pixels)
            self.predicted_size = list(sizes)

        self.fullness = clamp(self.fullness + bits - self.target, -8192, 8191)
        bucket = clamp((self.fullness >> 6) + 4, 0, 7)
        step = 1 if bits > self.target + 8 else -1 if bits < self.target - 8 else 0
        self.qp = clamp(self.qp + step, QP_MIN[bucket], QP_MAX[bucket])
        self.group += 1

    def line_pixels(self):
        components = np.array(self.current, dtype=np.int32).T[:self.width]
        return ycocg_to_rgb(components)


# Chunk framing

class Chunk(list):
    """Words of one chunk, header first."""

    def __init__(self, words, source=0, line=0, first_of_picture=False):
        super().__init__(words)
        self.source = source
        self.line = line
        self.first_of_picture = first_of_picture


def make_header(y_words, co_words, cg_words, column, line_tag):
    return (y_words | (co_words << 9) | (cg_words << 18)
            | ((column & 1) << 27) | ((line_tag & 15) << 28))


def parse_header(word):
    return {
        "y_words": word & 0x1FF,
        "co_words": (word >> 9) & 0x1FF,
        "cg_words": (word >> 18) & 0x1FF,
        "column": (word >> 27) & 1,
        "line_tag": (word >> 28) & 15,
    }


def declared_payload(header_word):
    fields = parse_header(header_word)
    return fields["y_words"] + fields["co_words"] + fields["cg_words"]


def repair_chunk(words):
    """The parser's view of a packet: None when it is dropped whole, else the
    chunk cut or zero-filled to its declared length, and whether that counts
    as a drop."""
    words = list(words)
    length = declared_payload(words[0])
    if length > MAX_PAYLOAD_WORDS:
        return None, True
    payload = words[1:]
    repaired = len(payload) != length
    payload = (payload + [0] * length)[:length]
    return [words[0]] + payload, repaired


# Encoder

def _source_line(rgb, width, groups, line):
    row = rgb_to_ycocg(rgb[line, :width])
    padded = np.concatenate([row, np.repeat(row[-1:], 3 * groups - width, axis=0)])
    return [tuple(int(value) for value in pixel) for pixel in padded]


def _coded_candidate(state, mode, vector, original):
    predicted = state.predictions(mode, vector)
    residuals = []
    sizes = []
    bits = 1 if mode == MODE_MMAP else 5
    for lane in range(3):
        ql = state.ql(lane)
        q = [quantize(original[i][lane] - predicted[lane][i], ql) for i in range(3)]
        size = residual_size(q)
        residuals.append(q)
        sizes.append(size)
        bits += unit_bits(size, state.predicted_size[lane])
    return bits, residuals, sizes


def encode_slice(rgb, width, height, target, init_qp, column=0, source=0, block_plan=None):
    return _encode(rgb, width, height, target, init_qp, column, source, block_plan)[0]


def _encode(rgb, width, height, target, init_qp, column, source, block_plan=None):
    rgb = np.asarray(rgb)
    if rgb.shape[0] < height or rgb.shape[1] < width:
        raise ValueError("picture smaller than the slice")
    state = SliceState(width, target, init_qp)
    chunks = []
    reconstruction = np.zeros((height, width, 3), dtype=np.uint8)

    for line in range(height):
        original_line = _source_line(rgb, width, state.groups, line)
        writers = [BitWriter(), BitWriter(), BitWriter()]

        for h in range(state.groups):
            original = original_line[3 * h:3 * h + 3]
            planned = block_plan(line, h) if block_plan is not None else None
            if planned is not None and not 3 <= planned <= 10:
                raise ValueError(f"planned BP vector {planned} outside 3 to 10")

            # History match, unless the plan gives the group a BP vector
            trial = History()
            trial.entries = list(state.history.entries)
            indices = []
            for pixel in original:
                index = trial.find(pixel)
                if index is None:
                    break
                indices.append(index)
                trial.take(index)

            if len(indices) == 3 and planned is None:
                writers[0].put(0b11, 2)
                for lane in range(3):
                    writers[lane].put(indices[lane], 5)
                pixels = [state.history.take(index) for index in indices]
                state.commit(MODE_ICH, pixels, None, 17)
                continue

            # MMAP against the best block vector, or the planned vector
            mode, vector = MODE_MMAP, 0
            bits, residuals, sizes = _coded_candidate(state, MODE_MMAP, 0, original)
            if planned is not None:
                mode, vector = MODE_BP, planned
                bits, residuals, sizes = _coded_candidate(state, MODE_BP, planned, original)
            elif h >= 4:
                for candidate in range(3, 11):
                    bp_bits, bp_residuals, bp_sizes = _coded_candidate(state, MODE_BP, candidate, original)
                    if bp_bits < bits:
                        mode, vector = MODE_BP, candidate
                        bits, residuals, sizes = bp_bits, bp_residuals, bp_sizes

            if mode == MODE_BP:
                writers[0].put(0b10, 2)
                writers[0].put(vector - 3, 3)
            else:
                writers[0].put(0, 1)
            for lane in range(3):
                writers[lane].put_prefix(sizes[lane], state.predicted_size[lane])
                for q in residuals[lane]:
                    writers[lane].put(q & ((1 << sizes[lane]) - 1), sizes[lane])
            pixels = state.reconstruct(mode, vector, residuals)
            state.commit(mode, pixels, sizes, bits)

        segments = [writer.words() for writer in writers]
        lengths = [len(segment) for segment in segments]
        if sum(lengths) > MAX_PAYLOAD_WORDS:
            raise ValueError(f"line {line} needs {sum(lengths)} words, over {MAX_PAYLOAD_WORDS}")
        header = make_header(lengths[0], lengths[1], lengths[2], column, line)
        chunks.append(Chunk([header] + segments[0] + segments[1] + segments[2],
                            source=source, line=line, first_of_picture=(line == 0)))
        reconstruction[line] = state.line_pixels()
        state.end_line()

    return chunks, reconstruction


def encode_checked(rgb, width, height, target, init_qp, column=0, source=0, block_plan=None):
    """encode_slice, then a decode that must give the encoder's own reconstruction."""
    chunks, reconstruction = _encode(rgb, width, height, target, init_qp, column, source, block_plan)
    decoded, _ = decode_chunks(chunks, width, height, target, init_qp)
    if not np.array_equal(decoded, reconstruction):
        raise AssertionError("decoder output differs from the encoder's reconstruction")
    return chunks, decoded


# Decoder

class SliceDecoder:
    def __init__(self, width, target, init_qp):
        self.state = SliceState(width, target, init_qp)
        self.groups_info = []

    def decode_chunk(self, words):
        """Decodes one line from a chunk (header first) and returns its RGB pixels."""
        state = self.state
        fields = parse_header(words[0])
        payload = list(words[1:])
        lengths = (fields["y_words"], fields["co_words"], fields["cg_words"])
        payload += [0] * (sum(lengths) - len(payload))
        readers = []
        start = 0
        for lane, length in enumerate(lengths):
            readers.append(BitReader(payload[start:start + length], LANE_PREFIX_MAX[lane]))
            start += length

        for h in range(state.groups):
            before = sum(reader.position for reader in readers)
            qp = state.qp
            if readers[0].bit() == 0:
                mode, vector = MODE_MMAP, 0
            elif readers[0].bit() == 0:
                mode, vector = MODE_BP, 3 + readers[0].get(3)
            else:
                mode, vector = MODE_ICH, 0

            if mode == MODE_ICH:
                indices = [reader.get(5) for reader in readers]
                pixels = [state.history.take(index) for index in indices]
                sizes = None
            else:
                sizes = []
                residuals = []
                for lane, reader in enumerate(readers):
                    size = state.predicted_size[lane] + reader.get_prefix()
                    if not 0 <= size <= LANE_SIZE_MAX[lane]:
                        state.clamped_sizes += 1
                        size = clamp(size, 0, LANE_SIZE_MAX[lane])
                    sizes.append(size)
                    residuals.append([reader.get_signed(size) for _ in range(3)])
                pixels = state.reconstruct(mode, vector, residuals)

            bits = sum(reader.position for reader in readers) - before
            self.groups_info.append({
                "line": state.line, "group": h, "qp": qp, "mode": mode,
                "vector": vector, "sizes": sizes, "bits": bits,
                "indices": indices if mode == MODE_ICH else None,
            })
            state.commit(mode, pixels, sizes, bits)
            self.groups_info[-1]["fullness"] = state.fullness

        pixels = state.line_pixels()
        state.end_line()
        return pixels


def decode_chunks(chunks, width, height, target, init_qp):
    if len(chunks) != height:
        raise ValueError(f"{len(chunks)} chunks for {height} lines")
    decoder = SliceDecoder(width, target, init_qp)
    decoded = np.zeros((height, width, 3), dtype=np.uint8)
    for line, chunk in enumerate(chunks):
        decoded[line] = decoder.decode_chunk(chunk)
    return decoded, decoder.groups_info


# Scaler and mosaic writer

def scale(decoded, h, v):
    if h not in (2, 4) or v not in (2, 4):
        raise ValueError("scale factors are 2 or 4")
    decoded = np.asarray(decoded, dtype=np.int32)
    kept = decoded[::v]
    scaled_width = decoded.shape[1] // h
    runs = kept[:, :scaled_width * h].reshape(kept.shape[0], scaled_width, h, 3)
    return ((runs.sum(axis=2) + h // 2) >> (h.bit_length() - 1)).astype(np.uint8)


def frame_writes(scaled, wbase, wstride):
    writes = {}
    for n, line in enumerate(np.asarray(scaled)):
        start = wbase + n * wstride
        for offset, value in enumerate(line.reshape(-1)):
            writes[start + offset] = int(value)
    return writes


def line_bursts(scaled, wbase, wstride):
    """Bursts of one window in issue order: (address, beats, last-beat strobes)."""
    scaled = np.asarray(scaled)
    line_bytes = 3 * scaled.shape[1]
    result = []
    for n in range(scaled.shape[0]):
        address = wbase + n * wstride
        end = address + line_bytes
        while address < end:
            length = min(256 - address % 256, end - address)
            beats = (length + 15) // 16
            tail = length - 16 * (beats - 1)
            result.append((address, beats, (1 << tail) - 1))
            address += length
    return result


# Throughput estimate

def workload_cycles(line_words, groups, scaled_words, vscale, line_pixels, clock_mhz=78.75):
    """Cycles of a run of lines from the port limits, with both decoders
    keeping and dropping lines in step.

    line_words[n] is the stream words of line n over every slice column
    (headers included, since the parser takes one word per cycle). Each
    decoder takes one group per cycle, and in a kept line the decoders wait
    on the window buffer's write port, which takes one word per cycle for
    every lane together.
    """
    kept = max(groups, sum(scaled_words))
    dropped = groups
    decode = sum(kept if line % vscale == 0 else dropped for line in range(len(line_words)))
    parser = sum(line_words)
    cycles = max(decode, parser)
    pixels = line_pixels * len(line_words)
    return {
        "kept_line_cycles": kept,
        "dropped_line_cycles": dropped,
        "parser_words_per_line": round(parser / len(line_words), 1),
        "decode_cycles": decode,
        "parser_cycles": parser,
        "cycles": cycles,
        "pixels": pixels,
        "mpixel_s": round(pixels * clock_mhz / cycles, 1),
    }
