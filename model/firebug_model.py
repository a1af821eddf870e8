import sys

# RECORD LAYOUT

SPAN = 0
MASK = 1
MARKER = 2

NORMAL = 0
MULTIPLY = 1
SCREEN = 2

ERR_TYPE = 1 << 0
ERR_MODE = 1 << 1
ERR_EXTENT = 1 << 2
ERR_MASK_LATE = 1 << 3
ERR_MASK_COUNT = 1 << 4
ERR_MARKER = 1 << 5
ERR_OVERFLOW = 1 << 6
ERR_GROUP = 1 << 7

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_ERR = 0x03
REG_RASTER_CTRL = 0x04
REG_TILE_COUNT = 0x05
REG_BIST_STATUS = 0x06

TILE = 32
WORDS_PER_TILE = 2 * TILE * TILE


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def span_record(row, x0, x1, key=0, mode=NORMAL, coverage=255, c=0, m=0, y=0, k=0, alpha=0,
                open_group=False, close_group=False, soft=False, clip=(0, 0, 31, 31),
                chunk_end=False, tile_end=False):
    record = SPAN
    record |= int(chunk_end) << 2
    record |= int(tile_end) << 3
    record |= int(open_group) << 4
    record |= int(close_group) << 5
    record |= int(soft) << 6
    record |= (mode & 3) << 7
    record |= (row & 31) << 9
    record |= (x0 & 31) << 14
    record |= (x1 & 31) << 19
    record |= (key & 0xFFFF) << 24
    record |= (coverage & 255) << 40
    record |= (c & 255) << 48
    record |= (m & 255) << 56
    record |= (y & 255) << 64
    record |= (k & 255) << 72
    record |= (alpha & 255) << 80
    clip_x0, clip_y0, clip_x1, clip_y1 = clip
    record |= (clip_x0 & 31) << 88
    record |= (clip_y0 & 31) << 93
    record |= (clip_x1 & 31) << 98
    record |= (clip_y1 & 31) << 103
    return record


def mask_record(address, words, chunk_end=False, tile_end=False, count=None):
    if count is None:
        count = len(words)
    record = MASK
    record |= int(chunk_end) << 2
    record |= int(tile_end) << 3
    record |= (address & 255) << 16
    record |= (count & 3) << 24
    for index, word in enumerate(words[:3]):
        record |= (word & 0xFFFFFFFF) << (32 + 32 * index)
    return record


def marker_record(chunk_end=True, tile_end=False):
    return MARKER | int(chunk_end) << 2 | int(tile_end) << 3


def raw_record(kind, chunk_end=False, tile_end=False, payload=0):
    return (kind & 3) | int(chunk_end) << 2 | int(tile_end) << 3 | (payload << 4)


def mask_words(mask_bytes, row):
    words = []
    for group in range(8):
        word = 0
        for j in range(4):
            word |= mask_bytes[row * TILE + 4 * group + j] << (8 * j)
        words.append(word)
    return words


def mask_records_for_rows(mask_bytes, rows):
    records = []
    for row in rows:
        words = mask_words(mask_bytes, row)
        for start in range(0, 8, 3):
            chunk = words[start:start + 3]
            records.append(mask_record(row * 8 + start, chunk))
    return records


# PIXEL ARITHMETIC

def div255(p):
    t = p + 128
    return min(255, (t + (t >> 8)) >> 8)


def blend(mode, source, destination):
    cs, ms, ys, ks, alpha_s, shape_s = source
    cb, mb, yb, kb, alpha_b, shape_b = destination
    colours = []
    for s, b in ((cs, cb), (ms, mb), (ys, yb), (ks, kb)):
        if mode == NORMAL:
            total = 255 * s + b * (255 - alpha_s)
        elif mode == MULTIPLY:
            total = s * (255 - alpha_b) + b * (255 - alpha_s) + s * b
        elif mode == SCREEN:
            total = 255 * s + 255 * b - s * b
        else:
            raise ValueError("reserved blend mode reached the blender")
        colours.append(div255(total))
    alpha = div255(255 * alpha_s + 255 * alpha_b - alpha_s * alpha_b)
    shape = div255(255 * shape_s + 255 * shape_b - shape_s * shape_b)
    return tuple(colours) + (alpha, shape)


def scale_source(span, f):
    return (div255(span["c"] * f), div255(span["m"] * f), div255(span["y"] * f),
            div255(span["k"] * f), div255(span["alpha"] * f), f)


def pixel_words(pixel, word_order):
    c, m, y, k = pixel[0], pixel[1], pixel[2], pixel[3]
    first = (m << 8) | c
    second = (k << 8) | y
    if word_order:
        return [second, first]
    return [first, second]


# RECORD DECODE

def decode(record):
    fields = {
        "type": field(record, 0, 2),
        "chunk_end": bool(field(record, 2, 1)),
        "tile_end": bool(field(record, 3, 1)),
    }
    if fields["type"] == SPAN:
        fields.update({
            "open": bool(field(record, 4, 1)),
            "close": bool(field(record, 5, 1)),
            "soft": bool(field(record, 6, 1)),
            "mode": field(record, 7, 2),
            "row": field(record, 9, 5),
            "x0": field(record, 14, 5),
            "x1": field(record, 19, 5),
            "key": field(record, 24, 16),
            "coverage": field(record, 40, 8),
            "c": field(record, 48, 8),
            "m": field(record, 56, 8),
            "y": field(record, 64, 8),
            "k": field(record, 72, 8),
            "alpha": field(record, 80, 8),
            "clip": (field(record, 88, 5), field(record, 93, 5),
                     field(record, 98, 5), field(record, 103, 5)),
        })
    elif fields["type"] == MASK:
        fields.update({
            "address": field(record, 16, 8),
            "count": field(record, 24, 2),
            "words": [field(record, 32 + 32 * i, 32) for i in range(3)],
        })
    return fields


# CHIP MODEL

class FirebugModel:
    """Records in, raster words out, in link order.

    The word list holds ints (raster words) and the string "reset" where rst_n cut
    the stream. Mask bytes never written since rst_n are None, and a tile that reads
    one raises, because the chip's value is undefined there.
    """

    def __init__(self):
        self.words = []
        self.tiles = []
        self.tile_starts = []
        self.hard_reset()

    def hard_reset(self):
        self.err = 0
        self.word_order = 0
        self.tile_count = 0
        self.mask = [None] * (TILE * TILE)
        self.discard_tile()

    def discard_tile(self):
        self.chunks = []
        self.chunk = []
        self.chunk_records = 0
        self.tile_masks = []
        self.tile_has_span = False

    def reset(self, kind):
        if kind == "rst_n":
            self.words.append("reset")
            self.hard_reset()
        elif kind in ("link_reset", "pipe_reset", "both"):
            self.discard_tile()
        else:
            raise ValueError(kind)

    # REGISTERS

    def write_register(self, address, data, first_undrained=None):
        """first_undrained is the first tile whose drain had not started when the write landed."""
        if address == REG_ERR:
            self.err &= ~data & 0xFF
        elif address == REG_RASTER_CTRL:
            self.word_order = data & 1
            if first_undrained is not None:
                for tile in range(first_undrained, len(self.tiles)):
                    start = self.tile_starts[tile]
                    self.words[start:start + WORDS_PER_TILE] = self.render(self.tiles[tile])
        elif address == REG_CTRL:
            if data & 1:
                self.reset("link_reset")
            elif data & 2:
                self.reset("pipe_reset")

    def read_register(self, address):
        if address == REG_ID:
            return 0xFB01
        if address == REG_CTRL:
            return 0
        if address == REG_ERR:
            return self.err
        if address == REG_RASTER_CTRL:
            return self.word_order
        if address == REG_TILE_COUNT:
            return self.tile_count & 0xFFFF
        if address > REG_BIST_STATUS:
            return 0
        return None

    # ARRIVAL

    def record(self, record, credited=True):
        fields = decode(record)
        error = 0
        if not credited:
            error = ERR_OVERFLOW
        elif fields["type"] == 3:
            error = ERR_TYPE
        elif fields["type"] == SPAN:
            if fields["mode"] == 3:
                error |= ERR_MODE
            if fields["x1"] < fields["x0"]:
                error |= ERR_EXTENT
        elif fields["type"] == MASK:
            if self.tile_has_span:
                error |= ERR_MASK_LATE
            if fields["count"] == 0:
                error |= ERR_MASK_COUNT
        elif fields["type"] == MARKER:
            if not fields["chunk_end"]:
                error = ERR_MARKER
        self.err |= error

        if not error:
            if fields["type"] == SPAN:
                self.tile_has_span = True
                self.chunk.append(fields)
            elif fields["type"] == MASK:
                self.tile_masks.append(fields)

        # An OVERFLOW record has no slot, so its flags count only where its chunk holds a record.
        ends = fields["chunk_end"] or fields["tile_end"]
        if not credited and not self.chunk_records:
            ends = False
        if credited:
            self.chunk_records += 1
        if ends:
            self.chunks.append(sorted(self.chunk, key=lambda span: span["key"]))
            self.chunk = []
            self.chunk_records = 0
            if fields["tile_end"]:
                self.finish_tile()

    # TILE

    def finish_tile(self):
        for mask in self.tile_masks:
            for index in range(mask["count"]):
                address = mask["address"] + index
                if address > 255:
                    continue
                word = mask["words"][index]
                for j in range(4):
                    self.mask[(address >> 3) * TILE + 4 * (address & 7) + j] = (word >> (8 * j)) & 255

        spans = [span for chunk in self.chunks for span in chunk]
        self.discard_tile()

        backdrop = [(0, 0, 0, 0, 0, 0)] * (TILE * TILE)
        group = [(0, 0, 0, 0, 0, 0)] * (TILE * TILE)
        group_open = False
        clip = (0, 0, 31, 31)
        soft = False

        def resolve():
            clip_x0, clip_y0, clip_x1, clip_y1 = clip
            for row in range(clip_y0, clip_y1 + 1):
                for x in range(clip_x0, clip_x1 + 1):
                    index = row * TILE + x
                    backdrop[index] = blend(NORMAL, group[index], backdrop[index])
                    group[index] = (0, 0, 0, 0, 0, 0)

        for span in spans:
            if span["open"]:
                if group_open:
                    self.err |= ERR_GROUP
                else:
                    group_open = True
                    clip = span["clip"]
                    soft = span["soft"]

            level = group if group_open else backdrop
            clip_x0, clip_y0, clip_x1, clip_y1 = clip if group_open else (0, 0, 31, 31)
            row = span["row"]
            for x in range(span["x0"], span["x1"] + 1):
                index = row * TILE + x
                inside = clip_x0 <= x <= clip_x1 and clip_y0 <= row <= clip_y1
                if not inside:
                    f = 0
                else:
                    m = 255
                    if group_open and soft:
                        m = self.mask[index]
                        if m is None:
                            raise ValueError("soft group reads a mask byte undefined since reset")
                    f = div255(span["coverage"] * m)
                level[index] = blend(span["mode"], scale_source(span, f), level[index])

            if span["close"]:
                if group_open:
                    resolve()
                    group_open = False
                else:
                    self.err |= ERR_GROUP

        if group_open:
            self.err |= ERR_GROUP
            resolve()

        self.tiles.append(backdrop)
        self.tile_starts.append(len(self.words))
        self.words.extend(self.render(backdrop))
        self.tile_count += 1

    def render(self, backdrop):
        tile_words = []
        for pixel in backdrop:
            tile_words.extend(pixel_words(pixel, self.word_order))
        return tile_words


# SELF TEST

def self_test():
    assert all(div255(a * b) == round(a * b / 255) for a in range(256) for b in range(256))
    assert div255(195075) == 255
    assert div255(200 * div255(128 * 255)) == 100

    model = FirebugModel()
    mask = [0, 128] + [255] * (TILE * TILE - 2)
    for record in mask_records_for_rows(mask, [0]):
        model.record(record)
    model.record(span_record(0, 0, 31, coverage=255, c=255, alpha=255, open_group=True, soft=True,
                             close_group=True, chunk_end=True, tile_end=True))
    tile = model.tiles[-1]
    assert tile[0][0] == 0
    assert tile[1][0] == 128
    assert tile[2][0] == 255

    model.record(span_record(0, 0, 0, coverage=128, c=200, alpha=200, chunk_end=True, tile_end=True))
    assert model.tiles[-1][0][0] == 100
    assert model.err == 0

    model.record(span_record(0, 0, 0, close_group=True, chunk_end=True, tile_end=True))
    assert model.err == ERR_GROUP
    print("model self test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--self-test":
        self_test()
    else:
        print("usage: firebug_model.py --self-test")
