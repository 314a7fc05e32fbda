# ----------------------------------------------------------------------------
# fbc_model.py : reference encoder and decoder of the compressor
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

MASK32       = 0xFFFFFFFF
MASK96       = (1 << 96) - 1
MASK128      = (1 << 128) - 1
TILE_BITS    = 768
TILE_BEATS   = 8
TILE_PIXELS  = 32
WORD_BITS    = 128
HEADER_BITS  = 8
SLOTS        = 64
BUCKETS      = 256
ESCAPE_LIMIT = 12
ESCAPE_BITS  = 20

FORM_RESIDUAL = 0
FORM_COPY     = 1
FORM_RAW      = 2

TUSER_START  = 1
TUSER_CONFIG = 2


# ----------------------------------------------------------------------------
# Tiles, beats and pixels
# ----------------------------------------------------------------------------

def tile_from_pixels(pixels):
    tile = 0
    for index, pixel in enumerate(pixels):
        tile |= (pixel & 0xFFFFFF) << (24 * index)
    return tile


def tile_pixels(tile):
    return [(tile >> (24 * index)) & 0xFFFFFF for index in range(TILE_PIXELS)]


def tile_beats(tile):
    return [(tile >> (96 * beat)) & MASK96 for beat in range(TILE_BEATS)]


def tile_components(tile):
    pixels = tile_pixels(tile)
    return [[(pixel >> (8 * component)) & 0xFF for pixel in pixels] for component in range(3)]


def tiles_to_image(tiles, width):
    height = len(tiles) // width
    image = [[0] * (8 * width) for _ in range(4 * height)]
    for index, tile in enumerate(tiles):
        row, column = divmod(index, width)
        for pixel_index, pixel in enumerate(tile_pixels(tile)):
            y, x = divmod(pixel_index, 8)
            image[4 * row + y][8 * column + x] = pixel
    return image


def config_beat(width, height, dictionary_enable, data_base, table_base):
    return ((width & 0xFFF)
            | (height & 0xFFF) << 12
            | (1 if dictionary_enable else 0) << 24
            | (data_base & MASK32) << 32
            | (table_base & MASK32) << 64)


# ----------------------------------------------------------------------------
# Hash and dictionary
# ----------------------------------------------------------------------------

def rotate_left32(value, amount):
    amount %= 32
    if amount == 0:
        return value
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def tile_fold(tile):
    folded = 0
    for index in range(24):
        word = (tile >> (32 * index)) & MASK32
        folded ^= rotate_left32(word, 7 * index)
    return folded


def tile_hash(tile):
    folded = tile_fold(tile)
    mixed = folded ^ (folded >> 15)
    return mixed & 0xFF, (mixed >> 8) & 0x1FF


def way_fields(way):
    return (way >> 15) & 1, (way >> 6) & 0x1FF, way & 0x3F


class Dictionary:

    def __init__(self):
        self.reset()

    def reset(self):
        self.table        = [0] * BUCKETS
        self.bucket_valid = [False] * BUCKETS
        self.slots        = [0] * SLOTS
        self.slot_valid   = [False] * SLOTS

    def lookup(self, tile, column):
        own = column % SLOTS
        if column == 0:
            self.slot_valid = [False] * SLOTS

        # Bucket read
        bucket, tag = tile_hash(tile)
        word = self.table[bucket] if self.bucket_valid[bucket] else 0
        way0 = word & 0xFFFF
        way1 = (word >> 16) & 0xFFFF

        # Candidates A then B
        match_slot = None
        for way in (way0, way1):
            valid, way_tag, slot = way_fields(way)
            eligible = valid and way_tag == tag and self.slot_valid[slot] and slot != own
            if eligible and self.slots[slot] == tile:
                match_slot = slot
                break

        # Own slot write
        self.slots[own] = tile
        self.slot_valid[own] = True

        # Bucket update
        valid0, tag0, _ = way_fields(way0)
        new_way0 = (1 << 15) | (tag << 6) | own
        new_way1 = way1 if (valid0 and tag0 == tag) else way0
        self.table[bucket] = (new_way1 << 16) | new_way0
        self.bucket_valid[bucket] = True
        return match_slot


# ----------------------------------------------------------------------------
# Lane coding
# ----------------------------------------------------------------------------

def predict(values, index):
    x = index % 8
    y = index // 8
    if index == 0:
        return 0
    if y == 0:
        return values[index - 1]
    if x == 0:
        return values[index - 8]
    left = values[index - 1]
    above = values[index - 8]
    corner = values[index - 9]
    if corner >= max(left, above):
        return min(left, above)
    if corner <= min(left, above):
        return max(left, above)
    return left + above - corner


def map_residual(value, prediction):
    error = (value - prediction) & 0xFF
    signed = error if error < 128 else error - 256
    return 2 * signed if signed >= 0 else -2 * signed - 1


def unmap_residual(mapped, prediction):
    signed = mapped // 2 if mapped % 2 == 0 else -(mapped + 1) // 2
    return (prediction + signed) & 0xFF


def rice_parameter(count, total):
    for parameter in range(8):
        if (count << parameter) >= total:
            return parameter
    return 7


def rice_code(mapped, parameter):
    quotient = mapped >> parameter
    if quotient < ESCAPE_LIMIT:
        value = ((1 << quotient) - 1) | ((mapped & ((1 << parameter) - 1)) << (quotient + 1))
        return value, quotient + 1 + parameter
    return 0xFFF | (mapped << 12), ESCAPE_BITS


def component_codes(values):
    codes = []
    total = 4
    for index in range(TILE_PIXELS):
        mapped = map_residual(values[index], predict(values, index))
        codes.append(rice_code(mapped, rice_parameter(index + 1, total)))
        total += mapped
    return codes


def residual_code(tile):
    per_component = [component_codes(values) for values in tile_components(tile)]
    stream = BitWriter()
    for index in range(TILE_PIXELS):
        for component in range(3):
            stream.append(*per_component[component][index])
    return stream.value, stream.length


# ----------------------------------------------------------------------------
# Bit streams
# ----------------------------------------------------------------------------

class BitWriter:

    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, value, length):
        self.value |= (value & ((1 << length) - 1)) << self.length
        self.length += length

    def words(self):
        count = -(-self.length // WORD_BITS)
        return [(self.value >> (WORD_BITS * index)) & MASK128 for index in range(count)]


def tile_code(tile, match_slot, dictionary_enable):
    if match_slot is not None and dictionary_enable:
        return FORM_COPY, FORM_COPY | (match_slot << 2), 0, 0
    value, length = residual_code(tile)
    if length < TILE_BITS:
        return FORM_RESIDUAL, FORM_RESIDUAL, value, length
    return FORM_RAW, FORM_RAW, tile, TILE_BITS


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

@dataclass
class FrameConfig:
    width:             int
    height:            int
    dictionary_enable: bool
    data_base:         int
    table_base:        int


@dataclass
class TileRecord:
    row:        int
    column:     int
    tile:       int
    match_slot: object
    form:       int
    length:     int


@dataclass
class FrameRecord:
    config:      FrameConfig
    tiles:       list = field(default_factory=list)
    data_first:  int = 0
    data_count:  int = 0
    table_first: int = 0
    table_count: int = 0
    complete:    bool = False


@dataclass
class EncodeResult:
    data_writes:  list
    table_writes: list
    frames_done:  int
    error:        bool
    frames:       list


def decode_config(tdata):
    width = tdata & 0xFFF
    height = (tdata >> 12) & 0xFFF
    if width == 0 or height == 0:
        return None
    return FrameConfig(width=width,
                       height=height,
                       dictionary_enable=bool((tdata >> 24) & 1),
                       data_base=(tdata >> 32) & MASK32 & ~0xF,
                       table_base=(tdata >> 64) & MASK32 & ~0x3)


class Encoder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.dictionary   = Dictionary()
        self.data_writes  = []
        self.table_writes = []
        self.frames       = []
        self.frames_done  = 0
        self.error        = False
        self.pending      = None
        self.active       = None
        self.frame        = None
        self.tile_count   = 0
        self.beat_index   = 0
        self.tile         = 0
        self.discarding   = False
        self.row_stream   = None
        self.row_address  = 0

    def result(self):
        return EncodeResult(data_writes=list(self.data_writes),
                            table_writes=list(self.table_writes),
                            frames_done=self.frames_done,
                            error=self.error,
                            frames=list(self.frames))

    # Ingress
    def push(self, tdata, tuser, tlast):
        tdata &= MASK96
        if self.discarding:
            if tlast:
                self.discarding = False
            return

        if self.beat_index == 0 and tuser & TUSER_CONFIG:
            self.take_config(tdata, tlast)
            return

        if self.frame is None:
            if tuser & TUSER_START and (self.pending is not None or self.active is not None):
                self.start_frame()
            else:
                self.error = True
                return
        elif tuser & TUSER_START:
            self.error = True

        if self.beat_index > 0 and tuser & TUSER_CONFIG:
            self.error = True

        self.tile |= tdata << (96 * self.beat_index)
        if self.beat_index == TILE_BEATS - 1:
            if not tlast:
                self.error = True
                self.discarding = True
            self.finish_tile()
        elif tlast:
            self.error = True
            self.finish_tile()
        else:
            self.beat_index += 1

    def take_config(self, tdata, tlast):
        if not tlast:
            self.error = True
        config = decode_config(tdata)
        if config is None:
            self.error = True
            return
        self.pending = config

    def start_frame(self):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.frame = FrameRecord(config=self.active,
                                 data_first=len(self.data_writes),
                                 table_first=len(self.table_writes))
        self.frames.append(self.frame)
        self.tile_count = 0

    def finish_tile(self):
        tile = self.tile
        self.tile = 0
        self.beat_index = 0
        self.commit_tile(tile)
        self.tile_count += 1
        config = self.frame.config
        if self.tile_count == config.width * config.height:
            self.frame.complete = True
            self.frames_done += 1
            self.frame = None

    # Hash, verify and commit
    def commit_tile(self, tile):
        frame = self.frame
        config = frame.config
        row, column = divmod(self.tile_count, config.width)
        match_slot = self.dictionary.lookup(tile, column)
        form, header, payload, length = tile_code(tile, match_slot, config.dictionary_enable)
        residual_length = length if form == FORM_RESIDUAL else residual_code(tile)[1]
        frame.tiles.append(TileRecord(row=row,
                                      column=column,
                                      tile=tile,
                                      match_slot=match_slot,
                                      form=form,
                                      length=residual_length))

        if column == 0:
            if row == 0:
                self.row_address = config.data_base
            self.row_stream = BitWriter()
        self.row_stream.append(header, HEADER_BITS)
        self.row_stream.append(payload, length)

        if column == config.width - 1:
            self.finish_row(row)

    def finish_row(self, row):
        frame = self.frame
        config = frame.config
        for index, word in enumerate(self.row_stream.words()):
            self.data_writes.append(((self.row_address + 16 * index) & MASK32, word))
            frame.data_count += 1
        self.table_writes.append(((config.table_base + 4 * row) & MASK32, self.row_address))
        frame.table_count += 1
        self.row_address = (self.row_address + 16 * len(self.row_stream.words())) & MASK32


def encode(beats):
    encoder = Encoder()
    for tdata, tuser, tlast in beats:
        encoder.push(tdata, tuser, tlast)
    return encoder.result()


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

def apply_writes(memory, data_writes=(), table_writes=()):
    for address, word in data_writes:
        for index in range(16):
            memory[(address + index) & MASK32] = (word >> (8 * index)) & 0xFF
    for address, entry in table_writes:
        for index in range(4):
            memory[(address + index) & MASK32] = (entry >> (8 * index)) & 0xFF
    return memory


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class DecodeError(Exception):
    pass


def read_bytes(memory, address, count):
    value = 0
    for index in range(count):
        byte = memory.get((address + index) & MASK32)
        if byte is None:
            raise DecodeError(f"unwritten byte at 0x{(address + index) & MASK32:08x}")
        value |= byte << (8 * index)
    return value


class BitReader:

    def __init__(self, memory, address):
        self.memory = memory
        self.address = address
        self.buffer = 0
        self.available = 0
        self.position = 0

    def read(self, length):
        while self.available < length:
            self.buffer |= read_bytes(self.memory, self.address, 16) << self.available
            self.address = (self.address + 16) & MASK32
            self.available += WORD_BITS
        value = self.buffer & ((1 << length) - 1)
        self.buffer >>= length
        self.available -= length
        self.position += length
        return value


def decode_component_value(reader, parameter):
    quotient = 0
    while quotient < ESCAPE_LIMIT and reader.read(1):
        quotient += 1
    if quotient == ESCAPE_LIMIT:
        mapped = reader.read(8)
        if mapped >> parameter < ESCAPE_LIMIT:
            raise DecodeError("escape code for a short value")
        return mapped
    mapped = (quotient << parameter) | reader.read(parameter)
    if mapped > 255:
        raise DecodeError("mapped residual out of range")
    return mapped


def decode_residual(reader):
    start = reader.position
    values = [[0] * TILE_PIXELS for _ in range(3)]
    totals = [4, 4, 4]
    for index in range(TILE_PIXELS):
        for component in range(3):
            parameter = rice_parameter(index + 1, totals[component])
            mapped = decode_component_value(reader, parameter)
            prediction = predict(values[component], index)
            values[component][index] = unmap_residual(mapped, prediction)
            totals[component] += mapped
    if reader.position - start >= TILE_BITS:
        raise DecodeError("residual code not shorter than a raw tile")
    pixels = [values[0][index] | values[1][index] << 8 | values[2][index] << 16
              for index in range(TILE_PIXELS)]
    return tile_from_pixels(pixels)


def decode_row(memory, width, row_address):
    reader = BitReader(memory, row_address)
    slots = [0] * SLOTS
    slot_valid = [False] * SLOTS
    tiles = []
    for column in range(width):
        own = column % SLOTS
        header = reader.read(HEADER_BITS)
        form = header & 3
        slot = header >> 2
        if form == FORM_COPY:
            if slot == own or not slot_valid[slot]:
                raise DecodeError(f"copy of slot {slot} at column {column}")
            tile = slots[slot]
        elif slot != 0:
            raise DecodeError(f"slot bits set in a non-copy header at column {column}")
        elif form == FORM_RESIDUAL:
            tile = decode_residual(reader)
        elif form == FORM_RAW:
            tile = reader.read(TILE_BITS)
        else:
            raise DecodeError(f"reserved form at column {column}")
        slots[own] = tile
        slot_valid[own] = True
        tiles.append(tile)

    # Row padding
    padding = -reader.position % WORD_BITS
    if reader.read(padding) != 0:
        raise DecodeError("nonzero row padding")
    return tiles


def decode_frame_tiles(memory, config, row_order=None):
    rows = {}
    order = row_order if row_order is not None else range(config.height)
    for row in order:
        row_address = read_bytes(memory, config.table_base + 4 * row, 4)
        if row == 0 and row_address != config.data_base:
            raise DecodeError("row 0 does not start at the data base")
        if row_address & 0xF:
            raise DecodeError(f"row {row} entry is not word aligned")
        rows[row] = decode_row(memory, config.width, row_address)
    return [tile for row in range(config.height) for tile in rows[row]]


def decode_frame(memory, config, row_order=None):
    return tiles_to_image(decode_frame_tiles(memory, config, row_order), config.width)
