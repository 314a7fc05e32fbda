# ----------------------------------------------------------------------------
# test_model.py : self-test of the reference model and vectors
# ----------------------------------------------------------------------------

import filecmp
import os
import sys
import tempfile
import unittest

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
CASES_DIRECTORY = os.path.join(MODEL_DIRECTORY, "..", "tests", "cases")
sys.path.insert(0, MODEL_DIRECTORY)

import fbc_model as model
import gen_cases

FORM_LETTERS = "RCW"


def forms_of(frame):
    return "".join(FORM_LETTERS[record.form] for record in frame.tiles)


def frame_memory(result):
    memory = {}
    for frame in result.frames:
        data = result.data_writes[frame.data_first:frame.data_first + frame.data_count]
        table = result.table_writes[frame.table_first:frame.table_first + frame.table_count]
        model.apply_writes(memory, data, table)
        yield frame, memory


def frame_restores(memory, frame):
    try:
        tiles = model.decode_frame_tiles(memory, frame.config)
    except model.DecodeError:
        return False
    return tiles == [record.tile for record in frame.tiles]


def single_tile_frame(tile, dictionary_enable=True):
    stream = gen_cases.Stream()
    stream.config(1, 1, dictionary_enable, 0x1000, 0x2000)
    stream.frame([tile])
    return model.encode(stream.beats)


# ----------------------------------------------------------------------------
# Lane coding
# ----------------------------------------------------------------------------

class CodingTests(unittest.TestCase):

    def test_rice_codes(self):
        self.assertEqual(model.rice_code(0, 0), (0, 1))
        self.assertEqual(model.rice_code(1, 0), (1, 2))
        self.assertEqual(model.rice_code(10, 2), (0b10011, 5))
        self.assertEqual(model.rice_code(47, 2), (0x7FF | 3 << 12, 14))
        self.assertEqual(model.rice_code(48, 2), (0xFFF | 48 << 12, 20))
        self.assertEqual(model.rice_code(255, 7), (0b1 | 127 << 2, 9))

    def test_rice_parameter(self):
        self.assertEqual(model.rice_parameter(1, 4), 2)
        self.assertEqual(model.rice_parameter(3, 6), 1)
        self.assertEqual(model.rice_parameter(6, 6), 0)
        self.assertEqual(model.rice_parameter(4, 259), 7)
        self.assertEqual(model.rice_parameter(5, 259), 6)
        self.assertEqual(model.rice_parameter(1, 10000), 7)

    def test_prediction(self):
        values = [0] * 32
        values[0] = 25
        values[1] = 10
        values[8] = 20
        self.assertEqual(model.predict(values, 9), 10)
        values[0] = 5
        self.assertEqual(model.predict(values, 9), 20)
        values[0] = 15
        self.assertEqual(model.predict(values, 9), 15)
        self.assertEqual(model.predict(values, 0), 0)
        self.assertEqual(model.predict(values, 1), 15)
        self.assertEqual(model.predict(values, 16), 20)

    def test_residual_mapping(self):
        self.assertEqual(model.map_residual(5, 0), 10)
        self.assertEqual(model.map_residual(255, 0), 1)
        self.assertEqual(model.map_residual(128, 0), 255)
        self.assertEqual(model.map_residual(127, 0), 254)
        self.assertEqual(model.map_residual(3, 250), 18)

    def test_single_pixel_code(self):
        tile = model.tile_from_pixels([gen_cases.pixel(5, 0, 255)] * 32)
        components = model.tile_components(tile)
        self.assertEqual(model.component_codes(components[0])[0], (0b10011, 5))
        self.assertEqual(model.component_codes(components[1])[0], (0, 3))
        self.assertEqual(model.component_codes(components[2])[0], (0b010, 3))

    def test_flat_tile_lengths(self):
        # Per component: 3 + 3 + 2 + 2 + 2 bits for pixels 0 to 4, then one bit each.
        ones = gen_cases.flat_tile(gen_cases.pixel(1, 1, 1))
        self.assertEqual(model.residual_code(ones)[1], 3 * 39)
        self.assertEqual(model.residual_code(gen_cases.flat_tile(0))[1], 3 * 36)
        self.assertEqual(model.residual_code(gen_cases.flat_tile(0xFFFFFF))[1], 3 * 38)

    def test_flat_tile_word(self):
        ones = gen_cases.flat_tile(gen_cases.pixel(1, 1, 1))
        result = single_tile_frame(ones)
        self.assertEqual(result.data_writes, [(0x1000, 1 << 10 | 1 << 13 | 1 << 16)])
        self.assertEqual(result.table_writes, [(0x2000, 0x1000)])
        self.assertEqual(result.frames_done, 1)
        self.assertFalse(result.error)

    def test_raw_tile_words(self):
        tile = gen_cases.noise_tile(gen_cases.Random(7))
        result = single_tile_frame(tile)
        stream = (tile << 8) | model.FORM_RAW
        words = [(0x1000 + 16 * index, (stream >> (128 * index)) & model.MASK128)
                 for index in range(7)]
        self.assertEqual(result.data_writes, words)


# ----------------------------------------------------------------------------
# Hash and dictionary
# ----------------------------------------------------------------------------

class HashTests(unittest.TestCase):

    def test_fold(self):
        self.assertEqual(model.tile_hash(1 << 32), (0x80, 0))
        self.assertEqual(model.tile_hash(0x80000000 << 64), (0x00, 0x20))
        self.assertEqual(model.tile_hash(0x00010000), (0x02, 0x100))

    def test_own_slot_rejection(self):
        # Fill tiles 1..63 land in buckets 1..63, away from bucket 200.
        repeated = 200
        dictionary = model.Dictionary()
        self.assertIsNone(dictionary.lookup(repeated, 0))
        for column in range(1, 64):
            self.assertIsNone(dictionary.lookup(column, column))
        self.assertIsNone(dictionary.lookup(repeated, 64))

        dictionary = model.Dictionary()
        dictionary.lookup(repeated, 0)
        for column in range(1, 63):
            dictionary.lookup(column, column)
        self.assertEqual(dictionary.lookup(repeated, 63), 0)

    def test_second_way(self):
        tile = 0x1234
        twin = gen_cases.same_bucket_variant(tile)
        self.assertEqual(model.tile_hash(tile)[0], model.tile_hash(twin)[0])
        self.assertNotEqual(model.tile_hash(tile)[1], model.tile_hash(twin)[1])
        dictionary = model.Dictionary()
        self.assertIsNone(dictionary.lookup(tile, 0))
        self.assertIsNone(dictionary.lookup(twin, 1))
        self.assertEqual(dictionary.lookup(tile, 2), 0)
        self.assertEqual(dictionary.lookup(twin, 3), 1)

    def test_same_hash_other_content(self):
        tile = 0x5678 << 100
        twin = gen_cases.same_hash_variant(tile)
        self.assertEqual(model.tile_hash(tile), model.tile_hash(twin))
        dictionary = model.Dictionary()
        self.assertIsNone(dictionary.lookup(tile, 0))
        self.assertIsNone(dictionary.lookup(twin, 1))
        self.assertIsNone(dictionary.lookup(tile, 2))
        self.assertEqual(dictionary.lookup(tile, 3), 2)

    def test_row_start_clears_slots(self):
        dictionary = model.Dictionary()
        dictionary.lookup(10, 0)
        dictionary.lookup(20, 1)
        self.assertIsNone(dictionary.lookup(30, 0))
        self.assertIsNone(dictionary.lookup(20, 2))
        self.assertEqual(dictionary.lookup(20, 3), 2)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

class CaseTests(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in gen_cases.build_cases()}
        cls.results = {name: [model.encode(stream.beats) for stream in case.phases]
                       for name, case in cls.cases.items()}

    def test_lossless_and_restartable(self):
        for name, case in self.cases.items():
            for stream, result in zip(case.phases, self.results[name]):
                with self.subTest(case=name):
                    self.assertEqual([[record.tile for record in frame.tiles]
                                      for frame in result.frames], stream.frames)
                    self.assertEqual(result.frames_done, len(stream.frames))
                    for frame, memory in frame_memory(result):
                        config = frame.config
                        tiles = [record.tile for record in frame.tiles]
                        reverse = list(reversed(range(config.height)))
                        self.assertEqual(model.decode_frame_tiles(memory, config), tiles)
                        self.assertEqual(model.decode_frame_tiles(memory, config, reverse), tiles)
                        self.assertEqual(model.decode_frame(memory, config),
                                         model.tiles_to_image(tiles, config.width))

    def test_error_flags(self):
        flags = {name: [result.error for result in results]
                 for name, results in self.results.items()}
        for name, values in flags.items():
            expected = {"malformed": [True] * 7 + [False],
                        "noise": [False, False],
                        "reset": [False, True, False]}.get(name, [False])
            self.assertEqual(values, expected, name)

    def test_wide_rows(self):
        frame = self.results["wide"][0].frames[0]
        records = {(record.row, record.column): record for record in frame.tiles}
        tiles = [record.tile for record in frame.tiles]
        self.assertEqual(tiles[64], tiles[0])
        self.assertEqual(tiles[65], tiles[1])
        self.assertEqual(model.tile_hash(tiles[0]), model.tile_hash(tiles[64]))
        for position in [(0, 64), (0, 65), (1, 0), (1, 1), (1, 2)]:
            self.assertIsNone(records[position].match_slot, position)
        self.assertEqual(records[(1, 63)].match_slot, 0)
        self.assertEqual(records[(1, 64)].match_slot, 2)
        self.assertEqual(records[(1, 65)].match_slot, 0)

    def test_verify_order_forms(self):
        frame = self.results["verify_order"][0].frames[0]
        self.assertEqual(forms_of(frame), "RRCRCCCC" "RCCRRRCC" "RRCCCRCC" "WWWWWCCC")
        slots = [record.match_slot for record in frame.tiles if record.form == model.FORM_COPY]
        self.assertEqual(slots, [1, 0, 2, 5, 3, 0, 1, 4, 5, 0, 1, 3, 4, 5, 3, 4, 2])

    def test_bucket_eviction(self):
        frame = self.results["verify_order"][0].frames[1]
        records = frame.tiles[0:8]
        buckets = set(model.tile_hash(record.tile)[0] for record in records[0:6])
        tags = set(model.tile_hash(record.tile)[1] for record in records[0:3])
        self.assertEqual((len(buckets), len(tags)), (1, 3))
        self.assertEqual([record.match_slot for record in records],
                         [None, None, None, None, None, 3, None, 4])

    def test_macro_share_pairs(self):
        records = self.results["verify_order"][0].frames[1].tiles
        macros = set()
        for position in [8, 10, 12, 16, 18, 20, 27]:
            tile, twin = records[position].tile, records[position + 1].tile
            self.assertEqual(model.tile_hash(tile), model.tile_hash(twin))
            self.assertIsNone(records[position + 1].match_slot)
            word = ((tile ^ twin).bit_length() - 1) // 32
            self.assertEqual((tile ^ twin) >> (32 * word) << (32 * word), tile ^ twin)
            macros.add(word % 6)
        self.assertEqual(macros, set(range(6)))
        self.assertEqual(records[30].match_slot, 4)

    def test_lane_halves(self):
        records = self.results["noise"][1].frames[0].tiles
        for index in range(6, len(records)):
            if (index // 6) % 2 == 1:
                crosses, word = gen_cases.last_code_position(records[index].tile)
                self.assertTrue(crosses)
                self.assertLessEqual(64 * (word + 2), records[index - 6].length)
                self.assertLess(records[index].length, records[index - 6].length)
        self.assertTrue(all(record.form == model.FORM_RESIDUAL for record in records))

    def test_dictionary_disabled(self):
        stream = self.cases["dict_off"].phases[0]
        frame = self.results["dict_off"][0].frames[0]
        self.assertNotIn("C", forms_of(frame))
        self.assertTrue(any(record.match_slot is not None for record in frame.tiles))

        tdata, tuser, tlast = stream.beats[0]
        enabled = [(tdata | 1 << 24, tuser, tlast)] + stream.beats[1:]
        self.assertIn("C", forms_of(model.encode(enabled).frames[0]))

    def test_raw_limit(self):
        records = self.results["workload"][0].frames[0].tiles
        self.assertEqual((records[17].length, records[17].form), (767, model.FORM_RESIDUAL))
        self.assertEqual((records[18].length, records[18].form), (768, model.FORM_RAW))
        self.assertEqual(records[19].form, model.FORM_COPY)

    def test_configuration_order(self):
        frames = self.results["config_twice"][0].frames
        sizes = [(frame.config.width, frame.config.height, frame.config.dictionary_enable)
                 for frame in frames]
        self.assertEqual(sizes, [(6, 2, True), (3, 4, True), (4, 2, True), (4, 2, True),
                                 (8, 1, False), (2, 3, True)])
        phases = self.results["malformed"]
        self.assertEqual([frame.config.data_base for frame in phases[3].frames], [0x3A000000])
        self.assertEqual([frame.config.data_base for frame in phases[4].frames],
                         [0x30030000, 0x30030000])

    def test_files_match_generator(self):
        self.assertTrue(os.path.isdir(CASES_DIRECTORY), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as directory:
            with open(os.devnull, "w") as sink:
                saved = sys.stdout
                sys.stdout = sink
                try:
                    gen_cases.main([directory])
                finally:
                    sys.stdout = saved
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(name for name in os.listdir(CASES_DIRECTORY)
                                           if name.endswith(".hex")))
            _, mismatch, errors = filecmp.cmpfiles(directory, CASES_DIRECTORY, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


# ----------------------------------------------------------------------------
# Corrupted memory
# ----------------------------------------------------------------------------

class CorruptionTests(unittest.TestCase):

    def test_corrupted_memory_is_caught(self):
        result = model.encode(gen_cases.case_verify_order().phases[0].beats)
        frame, memory = next(frame_memory(result))
        config = frame.config
        self.assertTrue(frame_restores(memory, frame))

        def bit_address(row, column, offset):
            row_address = model.read_bytes(memory, config.table_base + 4 * row, 4)
            position = offset
            for record in frame.tiles[row * config.width:row * config.width + column]:
                position += model.HEADER_BITS + payload_bits(record)
            return row_address + position // 8, 1 << (position % 8)

        def payload_bits(record):
            return {model.FORM_RESIDUAL: record.length,
                    model.FORM_COPY:     0,
                    model.FORM_RAW:      model.TILE_BITS}[record.form]

        row_bits = sum(model.HEADER_BITS + payload_bits(record) for record in frame.tiles[:8])
        self.assertLess(row_bits, 640 - 8)
        self.assertEqual(frame.tiles[9].form, model.FORM_COPY)
        self.assertEqual(frame.tiles[24].form, model.FORM_RAW)

        corruptions = [("reserved form", bit_address(0, 0, 0)),
                       ("copy slot",     bit_address(1, 1, 3)),
                       ("residual bit",  bit_address(0, 1, 8 + 20)),
                       ("raw bit",       bit_address(3, 0, 8 + 300)),
                       ("row entry",     (config.table_base + 4, 0x10)),
                       ("padding",       (config.data_base + 639 // 8, 0x80))]
        for label, (address, mask) in corruptions:
            with self.subTest(corruption=label):
                damaged = dict(memory)
                damaged[address] ^= mask
                self.assertFalse(frame_restores(damaged, frame))

        unwritten = dict(memory)
        del unwritten[bit_address(3, 0, 8 + 300)[0]]
        self.assertFalse(frame_restores(unwritten, frame))


if __name__ == "__main__":
    unittest.main()
