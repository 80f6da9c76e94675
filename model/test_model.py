#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rast_model as model  # noqa: E402

DEFAULT = model.Mapping()


def enabled(vectorscope=False):
    config = model.Config()
    config.write(model.CTRL, 0x1 | vectorscope << 1)
    return config


def line(values, field=None):
    return [model.Sample(luma, chroma, index == 0, index == 0 and field is not None,
                         field if index == 0 and field is not None else 0)
            for index, (luma, chroma) in enumerate(values)]


class Mapping(unittest.TestCase):
    def test_waveform(self):
        self.assertEqual(model.waveform_point(1919, 940, DEFAULT), (255, 254))
        self.assertEqual(model.waveform_point(100, 0, DEFAULT), (13, 0))
        self.assertEqual(model.waveform_point(8, 502, DEFAULT), (1, 127))

    def test_vectorscope(self):
        self.assertEqual(model.vectorscope_point(64, 960, DEFAULT), (1, 254))
        self.assertEqual(model.vectorscope_point(512, 512, DEFAULT), (128, 128))
        self.assertEqual(model.vectorscope_point(300, 700, DEFAULT), (67, 181))


class Spans(unittest.TestCase):
    def test_chunks(self):
        full = model.chunks((5, 0, 254))
        self.assertEqual(len(full), 16)
        self.assertEqual(full[0], (5, 0, 15))
        self.assertEqual(full[-1], (5, 240, 254))
        self.assertEqual(model.chunks((3, 10, 40)), [(3, 10, 25), (3, 26, 40)])
        self.assertEqual(model.chunks((7, 9, 9)), [(7, 9, 9)])

    def test_reciprocal(self):
        self.assertEqual([model.reciprocal(d) for d in (1, 2, 3, 4, 6, 255)], [65536, 32768, 21845, 16384, 10923, 257])

    def test_segment(self):
        self.assertEqual(model.segment((10, 20), (14, 23)),
                         [(11, 20, 21), (12, 21, 22), (13, 22, 22), (14, 22, 23)])
        self.assertEqual(model.segment((14, 23), (10, 20)),
                         [(13, 22, 23), (12, 21, 22), (11, 21, 21), (10, 20, 21)])

    def test_first_and_vertical(self):
        self.assertEqual(model.spans(None, (5, 9), True), [(5, 9, 9)])
        self.assertEqual(model.spans((5, 9), (5, 3), True), [(5, 3, 9)])
        self.assertEqual(model.spans((5, 9), (6, 3), False), [(6, 3, 9)])


class Decay(unittest.TestCase):
    def test_values(self):
        self.assertEqual(model.decay(255, 4), 239)
        self.assertEqual(model.decay(1, 7), 0)
        self.assertEqual(model.decay(3, 0), 1)

    def test_frames_to_zero(self):
        self.assertEqual(model.sweeps_to_zero(1), 8)
        self.assertEqual(model.sweeps_to_zero(7), 191)

    def test_bounds(self):
        raster = model.Raster()
        for _ in range(10):
            raster.add((2, 3, 3))
        pixel = 3 * model.COLUMNS + 2
        raster.sweep(model.sweep_table("decay", 1), {pixel: 4}, {pixel: 4})
        self.assertEqual((raster.low[pixel], raster.high[pixel]), (7, 9))

    def test_window(self):
        stream = SimpleNamespace(chunks=[None] * 20000, word_start=list(range(0, 20000, 10)), frame_starts=[500])
        self.assertEqual(model.sweep_windows(stream), [(4664, 11000)])


class Sequencer(unittest.TestCase):
    def test_clear_first(self):
        sequencer = model.Sequencer()
        sequencer.request("decay")
        self.assertEqual(sequencer.start(), "decay")
        sequencer.request("decay")
        sequencer.request("decay")
        sequencer.request("clear")
        self.assertIsNone(sequencer.start())
        sequencer.finish()
        self.assertEqual(sequencer.start(), "clear")
        sequencer.finish()
        self.assertEqual(sequencer.start(), "decay")
        sequencer.finish()
        self.assertIsNone(sequencer.start())


class Hold(unittest.TestCase):
    LINE = [(100 + 40 * index, 512) for index in range(16)]

    def setUp(self):
        self.config = enabled()
        self.config.write(model.CTRL, 0x5)
        self.stream = model.Stream(self.config)

    def set_hold(self, value):
        self.config.write(model.CTRL, 0x5 | value << 7)

    def words(self, field=None):
        words, _ = model.pack(line(self.LINE, field), self.config)
        return words

    def drawn(self):
        return model.run_stream(self.words(), enabled()).chunks

    def test_reset_value(self):
        self.assertEqual(model.Config().hold, 0)

    def test_held_line_draws_nothing(self):
        self.set_hold(1)
        for word in self.words(field=0):
            self.stream.read(word)
        self.assertEqual((self.stream.chunks, self.stream.frame_starts), ([], []))

    def test_line_finished_as_begun(self):
        words = self.words(field=0)
        self.stream.read(words[0])
        self.set_hold(1)
        for word in words[1:]:
            self.stream.read(word)
        self.assertEqual(self.stream.chunks, self.drawn())
        self.assertEqual(self.stream.frame_starts, [0])

        self.stream.begin_phase()
        words = self.words()
        self.stream.read(words[0])
        self.set_hold(0)
        for word in words[1:]:
            self.stream.read(word)
        self.assertEqual(self.stream.chunks, [])
        for word in self.words():
            self.stream.read(word)
        self.assertEqual(self.stream.chunks, self.drawn())

    def test_no_sweep_while_held(self):
        sequencer = model.Sequencer()
        sequencer.request("decay")
        self.assertEqual(sequencer.start(), "decay")
        sequencer.request("decay")
        sequencer.hold(1)
        sequencer.request("decay")
        sequencer.finish()
        self.assertIsNone(sequencer.start())
        sequencer.hold(0)
        self.assertIsNone(sequencer.start())

    def test_clear_while_held(self):
        sequencer = model.Sequencer()
        sequencer.hold(1)
        sequencer.request("clear")
        sequencer.request("decay")
        self.assertEqual(sequencer.start(), "clear")
        sequencer.finish()
        self.assertIsNone(sequencer.start())

    def test_pending_decay_dropped(self):
        # B waits behind the sweep of A. Hold dropping it must land before that sweep can end.
        self.assertEqual(model.dropped_decays([0, 80], [300]), [1])
        self.assertEqual(model.dropped_decays([0, 80], [4000]), [])
        self.assertEqual(model.dropped_decays([0, 4000], [4300]), [])
        with self.assertRaises(ValueError):
            model.dropped_decays([0, 80], [700])


class WriteSide(unittest.TestCase):
    def test_packing(self):
        words, writer = model.pack(line([(100, 7), (200, 9)], field=1), enabled())
        self.assertEqual(words[0].encode(), 0x7190C8)
        words, writer = model.pack(line([(100, 300), (200, 700)]), enabled(vectorscope=True))
        self.assertEqual((words[0].first, words[0].second), (300, 700))
        self.assertTrue(words[0].vectorscope)

    def test_discards(self):
        samples = [model.Sample(1, 1)] + line([(2, 2)] * 3) + line([(3, 3)] * 2)
        words, writer = model.pack(samples, enabled())
        self.assertEqual(len(words), 2)
        self.assertEqual((writer.overflow, writer.written), (0, 4))

    def test_overflow(self):
        # Full at pair 3 of line 0: pair 3 and samples 8 and 9 dropped. Line 1 dropped whole.
        samples = line([(1, 0)] * 10, field=0) + line([(2, 0)] * 4, field=1) + line([(3, 0)] * 4)
        full = {(0, 3), (1, 0)}
        words, writer = model.pack(samples, enabled(), lambda number, pair: (number, pair) in full)
        self.assertEqual((writer.overflow, writer.written, len(words)), (8, 10, 5))
        self.assertTrue(words[3].line_start and words[3].field_start)
        self.assertEqual(words[3].field, 1)


class Readout(unittest.TestCase):
    def test_word(self):
        raster = model.Raster()
        for _ in range(7):
            raster.add((6, 5, 5))
        self.assertEqual(model.word_address(5, 6), 321)
        self.assertEqual(raster.words(raster.low)[321], 7 << 16)

    def test_saturation(self):
        raster = model.Raster()
        for _ in range(300):
            raster.add((0, 0, 0))
        self.assertEqual(raster.low[0], 255)


if __name__ == "__main__":
    unittest.main()
