# Reference model unit tests

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_trace import TraceError, check, parse_line
from lq_model import LoadQueueModel, ecc_decode, ecc_encode, byte_mask, is_split, is_wide


def writeback(thread, tag, line=0x1000, data=0x5A5A, offset=0, size=3, rob=1, snooped=0, ecc=None):
    return ("wb0", {"thread": thread, "tag": tag, "line": line, "data": data,
                    "ecc": ecc_encode(data) if ecc is None else ecc,
                    "offset": offset, "size": size, "rob": rob, "snooped": snooped})


def level(rt0=0, rt0two=0, rt1=0, rt1two=0, cl0=1, cl1=1, rrq=1):
    return ("level", {"rt0v": rt0, "rt0two": rt0two, "rt1v": rt1, "rt1two": rt1two,
                      "cl0rdy": cl0, "cl1rdy": cl1, "rrqrdy": rrq})


class Sequence:
    """Drives the model edge by edge from a dictionary of edge -> events."""

    def __init__(self, entries=64):
        self.model = LoadQueueModel(entries)

    def run(self, script, last=None):
        last = max(script) if last is None else last
        for edge in range(1, last + 1):
            self.model.edge(edge, script.get(edge, []))
        return [str(finding) for finding in self.model.findings]


def tag(index, gen=0, wrap=0):
    return gen << 8 | wrap << 7 | index


class EccTest(unittest.TestCase):
    def test_clean_word(self):
        print("ECC clean word")
        data = 0x0123456789ABCDEF
        self.assertEqual(ecc_decode(data, ecc_encode(data)), (data, "clean"))

    def test_every_single_bit_is_corrected(self):
        print("ECC single-bit errors")
        data = 0xFEDCBA9876543210
        ecc = ecc_encode(data)
        for bit in range(64):
            self.assertEqual(ecc_decode(data ^ 1 << bit, ecc), (data, "corrected"))
        for bit in range(8):
            self.assertEqual(ecc_decode(data, ecc ^ 1 << bit)[1], "corrected")

    def test_double_bit_is_uncorrectable(self):
        print("ECC double-bit errors")
        data = 0x1111222233334444
        ecc = ecc_encode(data)
        self.assertEqual(ecc_decode(data ^ 0b101, ecc)[1], "uncorrectable")
        self.assertEqual(ecc_decode(data ^ 1 << 63, ecc ^ 1)[1], "uncorrectable")


class FieldTest(unittest.TestCase):
    def test_masks_and_crossings(self):
        print("byte mask, wide and split")
        self.assertEqual(byte_mask(0, 3), 0xFF)
        self.assertEqual(byte_mask(6, 2), 0xC0)
        self.assertTrue(is_wide(6, 2))
        self.assertFalse(is_wide(4, 2))
        self.assertTrue(is_split(62, 2))
        self.assertFalse(is_split(56, 3))


class RetirementTest(unittest.TestCase):
    def test_plain_load_retires_and_returns_a_credit(self):
        print("allocate, write back, retire, credit")
        sequence = Sequence()
        findings = sequence.run({
            1: [level(rt0=1)],
            2: [("al0", {"n": 1, "tag0": tag(0)})],
            4: [writeback(0, tag(0))],
            8: [("rt0", {"n": 1})],
            9: [("cr0", {"count": 1})],
        }, last=10)
        self.assertEqual(findings, [])

    def test_missing_credit_is_reported(self):
        print("missing credit")
        findings = Sequence().run({
            2: [("al0", {"n": 1, "tag0": tag(0)})],
            4: [writeback(0, tag(0))],
            8: [("rt0", {"n": 1})],
        }, last=10)
        self.assertTrue(any("cr0_count is 0, expected 1" in text for text in findings), findings)

    def test_retirement_three_edges_after_writeback_is_reported(self):
        print("writeback age")
        findings = Sequence().run({
            2: [("al0", {"n": 1, "tag0": tag(0)})],
            4: [writeback(0, tag(0))],
            7: [("rt0", {"n": 1})],
            8: [("cr0", {"count": 1})],
        })
        self.assertTrue(any("3 edges after its writeback" in text for text in findings), findings)

    def test_wrong_allocation_tag_is_reported(self):
        print("allocation tag")
        findings = Sequence().run({2: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(2)})]})
        self.assertTrue(any("tag1 is 2, expected 1" in text for text in findings), findings)

    def test_tags_wrap_and_carry_the_generation(self):
        print("wrap and generation in tags")
        sequence = Sequence(entries=64)
        script = {1: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
                  2: [("fl0", {"pos": 1}), ("al0", {"n": 1, "tag0": tag(1, gen=1)})],
                  3: [("cr0", {"count": 1})]}
        self.assertEqual(sequence.run(script), [])
        state = sequence.model.threads[0]
        state.head = state.tail = 127
        self.assertEqual(state.tag_of(state.tail, state.gen), tag(63, gen=1, wrap=1))


class SnoopTest(unittest.TestCase):
    def script(self, snoop_edge, retire_edge=12):
        return {
            1: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
            3: [writeback(0, tag(0), line=0x2000), ("wb1", writeback(0, tag(1), line=0x3040)[1])],
            snoop_edge: [("sn", {"line": 0x040, "local": 0, "thread": 0})],
            retire_edge: [("rt0", {"n": 2})],
            retire_edge + 1: [("cr0", {"count": 2})],
        }

    def test_snoop_at_r_minus_4_must_be_honoured(self):
        print("snoop at R-4 marks the second load")
        findings = Sequence().run(self.script(8))
        self.assertTrue(any("tag 1 retires marked" in text for text in findings), findings)

    def test_snoop_at_r_minus_3_may_be_missed(self):
        print("snoop at R-3 is not required")
        self.assertEqual(Sequence().run(self.script(9)), [])

    def test_oldest_load_is_not_marked(self):
        print("oldest load is left unmarked")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), line=0x3040)],
            5: [("sn", {"line": 0x040, "local": 0, "thread": 0})],
            12: [("rt0", {"n": 1})],
            13: [("cr0", {"count": 1})],
        }
        self.assertEqual(Sequence().run(script), [])

    def test_local_store_marks_only_the_other_thread(self):
        print("local store marks the sibling thread")
        script = {
            1: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)}),
                ("al1", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
            3: [writeback(0, tag(1), line=0x40), ("wb1", writeback(1, tag(1), line=0x40)[1]),
                ("wb2", writeback(0, tag(0), line=0x80)[1])],
            4: [writeback(1, tag(0), line=0x80)],
            5: [("sn", {"line": 0x040, "local": 1, "thread": 0})],
            12: [("rt0", {"n": 2}), ("rt1", {"n": 2})],
            13: [("cr0", {"count": 2}), ("cr1", {"count": 2})],
        }
        findings = Sequence().run(script)
        self.assertEqual(findings, ["edge 12: rt1 tag 1 retires marked"])

    def test_snooped_writeback_is_marked_even_as_the_oldest(self):
        print("snooped writeback of the oldest load")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), snooped=1)],
            12: [("rt0", {"n": 1})],
            13: [("cr0", {"count": 1})],
        }
        findings = Sequence().run(script)
        self.assertTrue(any("retires marked" in text for text in findings), findings)

    def test_matching_reread_clears_the_mark(self):
        print("re-read match")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), data=0x77, snooped=1, line=0x1234)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 1})],
            13: [("rrs", {"thread": 0, "tag": tag(0), "data": 0x77})],
            16: [("rt0", {"n": 1})],
            17: [("cr0", {"count": 1})],
        }
        self.assertEqual(Sequence().run(script), [])

    def test_mismatching_reread_needs_a_clear(self):
        print("re-read mismatch")
        script = {
            1: [level(cl0=0), ("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), data=0x77, snooped=1, line=0x1234)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 1})],
            13: [("rrs", {"thread": 0, "tag": tag(0), "data": 0x78})],
            16: [("cl0", {"tag": tag(0), "cause": 1})],
            17: [("fl0", {"pos": 0})],
            18: [("cr0", {"count": 1})],
        }
        self.assertEqual(Sequence().run(script), [])
        script[16] = [("cl0", {"tag": tag(0), "cause": 2})]
        findings = Sequence().run(script)
        self.assertTrue(any("cause 2 without that re-read result" in text for text in findings), findings)

    def test_page_crossing_split_load_always_mismatches(self):
        print("page-crossing split load")
        script = {
            1: [level(cl0=0), ("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), data=0x77, snooped=1, line=0x103F, offset=60, size=3)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x103F, "offset": 60, "size": 3, "rob": 1})],
            13: [("rrs", {"thread": 0, "tag": tag(0), "data": 0x77})],
            16: [("rt0", {"n": 1})],
            17: [("cr0", {"count": 1})],
        }
        findings = Sequence().run(script)
        self.assertTrue(any("failed re-read" in text for text in findings), findings)

    def test_marked_load_needs_a_reread_request(self):
        print("missing re-read request")
        script = {
            1: [level(rt0=1, rt0two=1), ("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
            3: [writeback(0, tag(0), line=0x2000), ("wb1", writeback(0, tag(1), line=0x3040)[1])],
            5: [("sn", {"line": 0x040, "local": 0, "thread": 0})],
        }
        findings = Sequence().run(script, last=40)
        self.assertTrue(any("no re-read request for the marked tag 1" in text for text in findings), findings)
        script[12] = [("rrq", {"thread": 0, "tag": tag(1), "line": 0x3040, "offset": 0, "size": 3, "rob": 1})]
        self.assertEqual(Sequence().run(script, last=20), [])

    def test_failed_reread_needs_a_clear(self):
        print("missing clear after a failed re-read")
        script = {
            1: [level(), ("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), data=0x77, snooped=1, line=0x1234)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 1})],
            13: [("rrs", {"thread": 0, "tag": tag(0), "data": 0x78})],
        }
        findings = Sequence().run(script, last=30)
        self.assertTrue(any("no clear for tag 0, failed its re-read at edge 13" in text for text in findings),
                        findings)

    def test_reread_fields_are_checked(self):
        print("re-read request fields")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), snooped=1, line=0x1234, rob=9)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 8})],
        }
        findings = Sequence().run(script)
        self.assertEqual(findings, ["edge 10: rrq tag 0 rob 8, expected 9"])

    def test_reread_of_an_unmarked_load_is_reported(self):
        print("re-read of an unmarked load")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), line=0x1234)],
            10: [("rrq", {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 1})],
        }
        findings = Sequence().run(script)
        self.assertTrue(any("never marked" in text for text in findings), findings)


class StoreTest(unittest.TestCase):
    def base(self):
        return {
            1: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
            2: [("al0", {"n": 1, "tag0": tag(2)})],
            4: [writeback(0, tag(0), line=0x10, offset=8, size=2),
                ("wb1", writeback(0, tag(1), line=0x10, offset=8, size=2)[1]),
                ("wb2", writeback(0, tag(2), line=0x10, offset=16, size=2)[1])],
        }

    def test_store_hit_is_cleared_at_e_plus_4(self):
        print("store hit and its clear")
        script = self.base()
        script[6] = [("st0", {"thread": 0, "pos": 1, "line": 0x10, "chunk": 1, "mask": 0x0F, "wide": 0})]
        script[10] = [("cl0", {"tag": tag(1), "cause": 0})]
        script[11] = [("fl0", {"pos": 1})]
        script[12] = [("cr0", {"count": 2})]
        script[1].insert(0, level())
        self.assertEqual(Sequence().run(script), [])

    def test_missing_clear_is_reported(self):
        print("missing clear")
        script = self.base()
        script[1].insert(0, level())
        script[6] = [("st0", {"thread": 0, "pos": 1, "line": 0x10, "chunk": 1, "mask": 0x0F, "wide": 0})]
        findings = Sequence().run(script, last=12)
        self.assertTrue(any("no clear for tag 1" in text for text in findings), findings)

    def test_clear_must_name_the_oldest_hit(self):
        print("clear names the oldest")
        script = self.base()
        script[1].insert(0, level())
        script[6] = [("st0", {"thread": 0, "pos": 0, "line": 0x10, "chunk": 1, "mask": 0x0F, "wide": 0})]
        script[10] = [("cl0", {"tag": tag(1), "cause": 0})]
        findings = Sequence().run(script)
        self.assertTrue(any("older tag 0" in text for text in findings), findings)

    def test_store_outside_the_range_or_bytes_misses(self):
        print("store range and byte mask")
        script = self.base()
        script[1].insert(0, level())
        script[6] = [("st0", {"thread": 0, "pos": 2, "line": 0x10, "chunk": 1, "mask": 0x0F, "wide": 0}),
                     ("st1", {"thread": 0, "pos": 0, "line": 0x10, "chunk": 1, "mask": 0xF0, "wide": 0})]
        self.assertEqual(Sequence().run(script, last=14), [])

    def test_load_hit_by_a_store_must_not_retire(self):
        print("store-hit load retires")
        script = self.base()
        script[1].insert(0, level(cl0=0))
        script[6] = [("st0", {"thread": 0, "pos": 0, "line": 0x10, "chunk": 1, "mask": 0x01, "wide": 0})]
        script[11] = [("rt0", {"n": 1})]
        script[12] = [("cr0", {"count": 1})]
        findings = Sequence().run(script)
        self.assertTrue(any("retires after a store hit" in text for text in findings), findings)


class FlushTest(unittest.TestCase):
    def test_stale_writeback_is_dropped(self):
        print("stale writeback after a flush")
        script = {
            1: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
            2: [("fl0", {"pos": 1})],
            3: [("cr0", {"count": 1}), ("al0", {"n": 1, "tag0": tag(1, gen=1)})],
            4: [writeback(0, tag(1, gen=1), line=0x55)],
            5: [writeback(0, tag(1), line=0x66)],
        }
        sequence = Sequence()
        self.assertEqual(sequence.run(script), [])
        entry = sequence.model.threads[0].slots[1]
        self.assertEqual(entry.writeback.line, 0x55)

    def test_writeback_meeting_a_flush_is_dropped(self):
        print("writeback at the flush edge")
        script = {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [("fl0", {"pos": 0}), writeback(0, tag(0))],
            4: [("cr0", {"count": 1})],
        }
        sequence = Sequence()
        self.assertEqual(sequence.run(script), [])
        self.assertEqual(sequence.model.threads[0].slots, {})

    def stale_answer_script(self):
        # A marked, three flushes at the tail, then the flush from A with its replay B at the same edge. The
        # generation is round again, so B takes A's tag. The L1 takes A's withdrawn request at F+1 = 13.
        request = {"thread": 0, "tag": tag(0), "line": 0x1234, "offset": 0, "size": 3, "rob": 1}
        return request, {
            1: [("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), data=0x77, snooped=1, line=0x1234)],
            4: [("fl0", {"pos": 1})],
            5: [("fl0", {"pos": 1})],
            6: [("fl0", {"pos": 1})],
            12: [("fl0", {"pos": 0}), ("al0", {"n": 1, "tag0": tag(0)})],
            13: [("cr0", {"count": 1}), ("rrq", request)],
            14: [writeback(0, tag(0), data=0x77, snooped=1, line=0x1234)],
            23: [("rrs", {"thread": 0, "tag": tag(0), "data": 0x77})],
        }

    def test_answer_to_a_withdrawn_request_is_dropped(self):
        print("answer to a withdrawn request after four flushes")
        request, script = self.stale_answer_script()
        script[26] = [("rrq", request)]
        script[29] = [("rrs", {"thread": 0, "tag": tag(0), "data": 0x77})]
        script[33] = [("rt0", {"n": 1})]
        script[34] = [("cr0", {"count": 1})]
        self.assertEqual(Sequence().run(script), [])

        # Retiring on the stale answer alone leaves the replay marked
        _, script = self.stale_answer_script()
        script[27] = [("rt0", {"n": 1})]
        script[28] = [("cr0", {"count": 1})]
        findings = Sequence().run(script)
        self.assertTrue(any("retires marked" in text for text in findings), findings)

    def test_request_while_an_answer_is_owed_is_reported(self):
        print("request taken while an answer to a cancelled request is owed")
        request, script = self.stale_answer_script()
        script[20] = [("rrq", request)]
        findings = Sequence().run(script)
        self.assertIn("edge 20: rrq tag 0 taken while 1 answers to cancelled requests of thread 0 are owed",
                      findings)

    def test_flush_cancels_a_pending_clear_duty(self):
        print("flush frees a store-hit load")
        script = {
            1: [level(), ("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), line=0x10)],
            5: [("st0", {"thread": 0, "pos": 0, "line": 0x10, "chunk": 0, "mask": 0x01, "wide": 0})],
            7: [("fl0", {"pos": 0})],
            8: [("cr0", {"count": 1})],
        }
        self.assertEqual(Sequence().run(script, last=14), [])


class RegisterTest(unittest.TestCase):
    def test_counters_follow_clears_and_writes(self):
        print("clear counters")
        script = {
            1: [level(cl0=0), ("al0", {"n": 1, "tag0": tag(0)})],
            3: [writeback(0, tag(0), line=0x10)],
            5: [("st0", {"thread": 0, "pos": 0, "line": 0x10, "chunk": 0, "mask": 0x01, "wide": 0})],
            9: [("cl0", {"tag": tag(0), "cause": 0})],
            10: [("fl0", {"pos": 0})],
            11: [("cr0", {"count": 1})],
            100: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 1})],
            101: [("reg", {"write": 0, "addr": 5, "wdata": 0, "rdata": 0})],
            102: [("reg", {"write": 1, "addr": 2, "wdata": 0, "rdata": 0})],
            300: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 0})],
            301: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 1})],
            302: [("reg", {"write": 0, "addr": 9, "wdata": 0, "rdata": 0})],
        }
        findings = Sequence().run(script)
        self.assertEqual(findings, ["edge 301: register 2 read 1, expected 0 to 0"])

    def test_transfer_during_reset_is_reported(self):
        print("transfer during reset")
        script = {
            1: [("rst", {"clk": 1, "rp": 1})],
            2: [("rst", {"clk": 0, "rp": 1}), ("al0", {"n": 1, "tag0": tag(0)})],
        }
        findings = Sequence().run(script)
        self.assertTrue(any("while the queue is in reset" in text for text in findings), findings)


class TraceTest(unittest.TestCase):
    LOG = [
        "progress line that the checker skips",
        "TRACE 1 rst clk=1 rp=1",
        "TRACE 1 level rt0v=1 rt0two=0 rt1v=0 rt1two=0 cl0rdy=1 cl1rdy=1 rrqrdy=1",
        "TRACE 2 al0 n=1 tag0=0",
        "TRACE 4 wb1 thread=0 tag=0 line=1000 data=5a5a ecc=%x offset=0 size=3 rob=1 snooped=0"
        % ecc_encode(0x5A5A),
        "TRACE 8 rt0 n=1",
        "TRACE 9 cr0 count=1",
        "BENCH PASS",
    ]

    def test_clean_trace_passes(self):
        print("trace without disagreement")
        model, last, transfers = check(self.LOG, 64, 10)
        self.assertEqual((model.findings, last, transfers), ([], 9, 4))

    def test_bad_trace_is_reported(self):
        print("trace with a missing credit")
        log = [line for line in self.LOG if "cr0" not in line] + ["TRACE 10 cr0 count=1"]
        model, _, _ = check(log, 64, 10)
        self.assertEqual([str(finding) for finding in model.findings],
                         ["edge 9: cr0_count is 0, expected 1 entries freed at edge 8",
                          "edge 10: cr0_count is 1, expected 0 entries freed at edge 9"])

    def test_unparsed_lines_fail(self):
        print("unparsed trace lines")
        for line in ("TRACE x rt0 n=1", "TRACE 3 rt9 n=1", "TRACE 3 rt0 n=z", "TRACE 3 rt0 two=1",
                     "TRACE 3 cl0 tag=4"):
            with self.assertRaises(TraceError):
                parse_line(line, 1)
        with self.assertRaises(TraceError):
            check(["BENCH PASS"], 64, 10)


if __name__ == "__main__":
    unittest.main()
