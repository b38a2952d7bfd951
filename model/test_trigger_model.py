"""Reference model tests."""

import trigger_model as tm


def single_tower_grid(eta, phi, value):
    grid = [[0] * tm.ETA_COUNT for _ in range(tm.PHI_COUNT)]
    grid[phi][eta] = value
    return grid


def test_word_packing_round_trip():
    grid = tm.frame_grid(7, tm.KIND_CENTRAL)
    words = tm.grid_to_words(grid)
    assert len(words) == 192
    assert tm.words_to_grid(words) == grid

    # Check word 4: phi 1, eta 16 to 31
    assert (words[4] >> 12 * 3) & 0xFFF == grid[1][19]


def test_hand_worked_single_tower():
    # One tower of 1000 at eta 5, phi 6
    grid = single_tower_grid(5, 6, 1000)
    subregions = tm.subregion_sums(grid)
    assert subregions[13] == 1000
    assert sum(subregions) == 1000

    # Subregion (1, 1) lies in jet patches 0, 1, 11 and 12
    jets = tm.jet_sums(subregions)
    assert [p for p in range(165) if jets[p]] == [0, 1, 11, 12]

    # Four anchors cover the tower; the first in stream order is (4, 5)
    candidates = tm.gamma_candidates(grid)
    assert candidates[2] == (1000, 4, 5)

    # Empty regions keep their first anchor
    assert candidates[0] == (0, 0, 0)
    assert candidates[1] == (0, 24, 0)
    assert candidates[31] == (0, 24, 60)


def test_hand_worked_event_flags():
    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))

    # Partner: 100 in every subregion, so every jet patch is 400
    partner = [100] * 192
    config = tm.Config(trigger_enable=1, jet_low=600, jet_high=601, gamma_low=975, gamma_high=976)
    event = tm.Event(own, partner, config)
    assert (event.median, event.npatches) == (400, 165)

    # Jets: 1000 - 400 = 600 passes low only; candidate: 1000 - 25 = 975 passes low only
    assert event.jet_low[0] and not event.jet_high[0]
    assert not event.jet_low[2]
    assert event.gamma_low[2] and not event.gamma_high[2]
    assert event.bits == 0b0101

    # Check the readout fields of jet 0 and candidate 2
    words = event.readout(3, 4, 1 << tm.FLAG_STORED | 1 << tm.FLAG_ENABLE)
    assert len(words) == tm.EVENT_WORDS
    assert words[0] == (3 << 48) | (4 << 32) | (0x41 << 24) | (0b0101 << 16)
    assert words[1] == (165 << 18) | 400
    assert words[2 + 576] & 0xFFFFF == 1000 | (1 << 18)
    assert words[2 + 576 + 55 + 1] & 0xFFFFFFFF == 1000 | (4 << 14) | (5 << 20) | (1 << 26)


def test_trigger_enable_masks_bits_only():
    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
    config = tm.Config(trigger_enable=0, jet_low=0, jet_high=0, gamma_low=0, gamma_high=0)
    event = tm.Event(own, [0] * 192, config)
    assert event.bits == 0
    assert all(event.jet_low) and all(event.gamma_high)


def test_median_ranks():
    jets = list(range(1000, 1165))
    assert tm.pileup_median(jets, 0) == (0, 0)
    assert tm.pileup_median(jets, 1 << 7) == (1007, 1)
    assert tm.pileup_median(jets, (1 << 3) | (1 << 9)) == (1003, 2)
    assert tm.pileup_median(jets, (1 << 165) - 1) == (1082, 165)

    # Use the lower of the two middle values
    assert tm.pileup_median([5, 1, 4, 2] + [0] * 161, 0xF) == (2, 4)


def test_full_towers_fit_widths():
    grid = tm.frame_grid(0, tm.KIND_FULL)
    event = tm.Event(tm.grid_to_words(grid), tm.subregion_sums(grid), tm.Config())
    assert max(event.jets) == 64 * 4095 < (1 << 18)
    assert event.candidates[0] == (4 * 4095, 0, 0)
    assert event.median == 64 * 4095


def test_saturating_subtraction():
    own = tm.grid_to_words(single_tower_grid(0, 0, 10))
    config = tm.Config(trigger_enable=1, jet_low=0, jet_high=1, gamma_low=0, gamma_high=1)
    event = tm.Event(own, [4095 * 16] * 192, config)
    assert event.jet_low[0] and not event.jet_high[0]
    assert event.gamma_low[0] and not event.gamma_high[0]


def test_ring_image_fields():
    config = tm.Config()
    assert config.image() >> 76 == (1 << 165) - 1
    assert (config.image() >> 5) & 0x7F == 70
    config = tm.Config.from_image(tm.Config(partner_wait=127, jet_low=5).image())
    assert config.wait_cycles() == 70
    assert config.jet_low == 5


def test_partner_frame_words():
    words = tm.partner_frame(0x1234, list(range(192)))
    assert words[0] == 0xA55A1234
    assert words[1] == (1 << 16) | 0
    assert words[96] == (191 << 16) | 190


def paced_frame(start, lag=8):
    """Port cycles of the 96 sum words of a partner at its pace, frame words from start."""
    return [start + 12 * (w // 6) + 11 + lag + 2 + w % 6 for w in range(96)]


def link_rate_frame(header):
    return list(range(header + 1, header + 97))


def test_paced_partner_never_waits():
    frames = [paced_frame(192 * n) for n in range(4)]
    dropped, started = tm.receive_partner_frames(frames)
    assert dropped == [[]] * 4
    assert [start - frame[-1] for start, frame in zip(started, frames)] == [4] * 4


def test_link_rate_frame_after_a_search_fits():
    # The second frame's later rows wait behind the first frame's search, in at most 34 places
    for gap in range(1, 26, 3):
        first = link_rate_frame(0)
        second = link_rate_frame(96 + gap)
        dropped, started = tm.receive_partner_frames([first, second])
        assert dropped == [[], []]
        assert started[0] - first[-1] == 4
        assert started[1] - second[-1] == 35 - gap


def test_third_link_rate_frame_overflows():
    # Three frames with no idle link cycle, then two at the pace: only the third loses words
    frames = [link_rate_frame(94 + 97 * n) for n in range(3)]
    frames += [paced_frame(576 + 192 * n) for n in range(2)]
    dropped, started = tm.receive_partner_frames(frames)
    assert dropped[2] == list(range(40, 69))
    assert dropped[:2] + dropped[3:] == [[]] * 4
    assert started[2] is None
    assert [started[n] - frames[n][-1] for n in (0, 1, 3, 4)] == [4, 34, 4, 4]


def test_overflowed_partner_frame_counts_missing():
    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
    config = tm.Config(trigger_enable=1, jet_low=600, jet_high=601, gamma_low=975, gamma_high=976)
    status = tm.partner_status(ended=-50, dropped=29)
    assert status == tm.PARTNER_MISSING
    event = tm.Event(own, [100] * 192, config, status)
    assert (event.median, event.npatches) == (0, 0)
    assert event.error()
    assert event.flags(stored=1) == (1 << tm.FLAG_STORED) | (1 << tm.FLAG_MISSING) | (1 << tm.FLAG_ENABLE)

    # The next event pairs normally and takes its median
    following = tm.Event(own, [100] * 192, config, tm.partner_status(ended=8))
    assert (following.median, following.npatches) == (400, 165)
    assert not following.error()
    assert following.flags(stored=1) == (1 << tm.FLAG_STORED) | (1 << tm.FLAG_ENABLE)


def test_partner_status_order():
    assert tm.partner_status(paired=False) == tm.PARTNER_MISSING
    assert tm.partner_status(mismatch=True, dropped=3) == tm.PARTNER_MISMATCH
    assert tm.partner_status(ended=70) == tm.PARTNER_ON_TIME
    assert tm.partner_status(ended=71) == tm.PARTNER_LATE
    assert tm.partner_status(ended=71, dropped=1) == tm.PARTNER_LATE
    assert tm.partner_status(ended=20, cut=True) == tm.PARTNER_MISSING
    assert tm.partner_status(ended=40, wait=30) == tm.PARTNER_LATE


def test_header_leader_bit():
    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
    config = tm.Config(trigger_enable=1, count_leader=1, jet_low=600, jet_high=601, gamma_low=975, gamma_high=976)
    event = tm.Event(own, [100] * 192, config)
    flags = 1 << tm.FLAG_STORED | 1 << tm.FLAG_ENABLE

    # Bit 20 follows the leader argument alone; bits 23:21 stay 0
    follower = event.header_words(3, 4, flags)
    leader = event.header_words(3, 4, flags, leader=1)
    assert follower[0] == (3 << 48) | (4 << 32) | (0x41 << 24) | (0b0101 << 16)
    assert leader[0] == follower[0] | (1 << 20)
    assert (leader[0] >> 21) & 0x7 == 0
    assert leader[1] == follower[1]
    assert event.readout(3, 4, flags, leader=1)[0] == leader[0]
    assert event.readout(3, 4, flags, leader=1)[2:] == event.readout(3, 4, flags)[2:]


def test_header_leader_follows_the_core_not_the_event():
    # The event took a follower's configuration, but the core is the leader when its header leaves
    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
    event = tm.Event(own, [100] * 192, tm.Config(trigger_enable=1))
    commits = [(100, tm.Config(count_leader=1))]
    word0 = event.header_words(0, 0, event.flags(stored=0), leader=tm.header_leader(150, commits))[0]
    assert (word0 >> 20) & 1 == 1
    assert (word0 >> 24) & 0xFF == 1 << tm.FLAG_ENABLE
    assert event.config.count_leader == 0


def test_header_leader_at_the_commit_edge():
    commits = [(100, tm.Config(count_leader=1)), (300, tm.Config(count_leader=0)), (400, tm.Config(count_leader=1))]

    # Reset values until the first commit, then the earlier copy at each commit edge
    assert tm.header_leader(0, []) == 0
    assert tm.header_leader(100, commits) == 0
    assert tm.header_leader(101, commits) == 1
    assert tm.header_leader(300, commits) == 1
    assert tm.header_leader(301, commits) == 0
    assert tm.header_leader(400, commits) == 0
    assert tm.header_leader(401, commits) == 1

    # A transfer that keeps the bit changes nothing
    same = [(100, tm.Config(count_leader=1)), (200, tm.Config(count_leader=1, busy_level=5))]
    assert [tm.header_leader(edge, same) for edge in (100, 101, 200, 201)] == [0, 1, 1, 1]
    assert tm.core_config(201, same).busy_level == 5


def run_stage(ready, offers, commits):
    """Clock an output stage; offers maps an edge to a header's name. Returns (edge, name, bit) as moved."""
    stage = tm.OutputStage()
    moved_words = []
    pending = []
    for edge, high in enumerate(ready):
        if edge in offers:
            pending.append(offers[edge])
        offer = (pending[0], tm.header_leader(edge, commits)) if pending else None
        moved, entered = stage.edge(high, offer)
        if entered:
            pending.pop(0)
        if moved is not None:
            moved_words.append((edge, moved[0], moved[1]))
    return moved_words


def test_held_header_keeps_its_leader_bit():
    commits = [(10, tm.Config(count_leader=1))]

    # A enters the output register at edge 2 and B the skid register at edge 3, both before the commit;
    # both leave after it with the old bit, and C enters at edge 21, after the commit, with the new one
    ready = [False] * 20 + [True] * 5
    moved = run_stage(ready, {2: "A", 3: "B", 4: "C"}, commits)
    assert moved == [(20, "A", 0), (21, "B", 0), (22, "C", 1)]

    # With ro_ready high each header enters where it is offered: at the commit edge, and the edge after
    ready = [True] * 14
    moved = run_stage(ready, {10: "D", 11: "E"}, commits)
    assert moved == [(11, "D", 0), (12, "E", 1)]


def operations(test):
    return [(fail.operation, fail.element) for fail in test.fails]


def test_memory_test_lengths():
    assert tm.MemoryTest((1 << 12) - 1, []).operations == 11 * 512 * 20 + 256 * 20 == 117760
    assert tm.MemoryTest(1 << 11, []).operations == 5120
    assert tm.MemoryTest(1 << 3, []).operations == 10240
    assert tm.MemoryTest(1 << 10, []).fails == []

    # With test_select 0 the test ends at once with a fault-free status
    empty = tm.MemoryTest(0, [tm.Fault("stuck0", 11, 5, 3)])
    assert empty.operations == 0
    assert empty.status() == 1


def test_stuck0_hand_worked():
    # Word 37, bit 29 of the candidate SRAM: the checkerboard writes 0 there as 0 (odd word, odd bit), so only
    # the r1 reads of elements 2 and 4 fail under both backgrounds. Element 2 reads word a at 3W + 2a, element 4
    # at 7W + 2(W - 1 - a), and the checkerboard starts at 10W.
    test = tm.MemoryTest(1 << 11, [tm.Fault("stuck0", 11, 37, 29)])
    assert operations(test) == [(842, 2), (2228, 4), (2560 + 842, 8 + 2), (2560 + 2228, 8 + 4)]
    assert all(fail.bits == 1 << 29 and fail.address == 37 and fail.macro == 11 for fail in test.fails)


def test_stuck1_hand_worked():
    # Word 200, bit 31: solid r0 reads of elements 1, 3 and 5 fail; the checkerboard writes 0 there as 1
    # (even word, odd bit), so its r1 reads of elements 2 and 4 fail
    test = tm.MemoryTest(1 << 11, [tm.Fault("stuck1", 11, 200, 31)])
    assert operations(test) == [(656, 1), (1390, 3), (2504, 5), (3728, 10), (4462, 12)]


def test_bitline_counts_every_read():
    # Bit 27 of every word reads 1: every solid r0 read fails, and under the checkerboard the r1 reads of even
    # words and the r0 reads of odd words
    test = tm.MemoryTest(1 << 11, [tm.Fault("bitline", 11, 0, 27, 1)])
    assert len(test.fails) == 256 * 3 + 128 * 2 + 128 * 3 == 1408
    assert operations(test)[0] == (256, 1)
    assert test.fails[0].bits == 1 << 27


def test_address_fault_hand_worked():
    # Writes to jet word 60 also reach word 253. Solid: elements 1 and 2 read 253 after 60's write. The
    # checkerboard writes 0 as 0xAAAA... at 60 and 0x5555... at 253, so only the down elements leave 253 wrong.
    test = tm.MemoryTest(1 << 10, [tm.Fault("address", 10, 60, other=253)])
    assert operations(test) == [(1018, 1), (2042, 2), (9220, 12), (9981, 13)]
    assert all(fail.address == 253 and fail.bits == (1 << 64) - 1 for fail in test.fails)


def test_macros_in_number_order():
    faults = [tm.Fault("stuck1", 11, 200, 31), tm.Fault("stuck0", 10, 5, 0)]
    test = tm.MemoryTest((1 << 10) | (1 << 11), faults)
    assert [fail.macro for fail in test.fails] == [10] * 5 + [11] * 5
    assert test.fails[5].operation == 10240 + 656
    assert (test.status() >> 1) & 0xFFF == (1 << 10) | (1 << 11)


def test_status_fields_and_skip():
    test = tm.MemoryTest(1 << 11, [tm.Fault("stuck1", 11, 200, 31)], skip=3)
    fields = tm.status_fields(test.status())
    assert fields == {"test_done": 1, "test_fail": 1 << 11, "test_fail_count": 5, "test_record_valid": 1,
                      "test_record_macro": 11, "test_record_address": 200, "test_record_element": 10,
                      "test_record_bits": 1 << 31}

    # The reads before the recorded one are only counted; with too few the record stays empty
    assert tm.status_fields(test.status(3, done=False))["test_record_valid"] == 0
    assert tm.status_fields(test.status(4, done=False))["test_record_valid"] == 1
    assert tm.MemoryTest(1 << 11, [tm.Fault("stuck1", 11, 200, 31)], skip=5).status() == 1 | (1 << 12) | (5 << 13)

    # Bits 63:32 of a candidate record are 0
    assert test.status() >> (47 + 32) == 0


def test_stopped_status():
    test = tm.MemoryTest(1 << 11, [tm.Fault("stuck1", 11, 200, 31)])
    assert tm.status_fields(test.stopped_status(2504))["test_fail_count"] == 2
    assert tm.status_fields(test.stopped_status(2505))["test_fail_count"] == 3
    assert tm.status_fields(test.stopped_status(3000))["test_done"] == 0
    assert test.stopped_status(5120) == test.status()


def test_test_image_fields():
    config = tm.Config(trigger_enable=1, jet_low=5)
    image = tm.test_image(config, run=1, skip=0x1234, select=0x801)
    assert image >> tm.CONFIG_LOW == config.image()
    assert (image >> tm.TEST_RUN_BIT) & 1 == 1
    assert (image >> 112) & 0xFFFF == 0x1234
    assert (image >> 128) & 0xFFF == 0x801
    assert image & ((1 << tm.STATUS_BITS) - 1) == 0
    assert image < 1 << tm.IMAGE_BITS


def test_fault_plusargs():
    faults = tm.faults_from_plusargs("+test=x +sram_fault=address +sram_fault_macro=.jet. +sram_fault_address=60 "
                                     "+sram_fault_other=253 +sram_fault2=stuck1 +sram_fault_macro2=bank[3] "
                                     "+sram_fault_bit2=7")
    assert [fault.key() for fault in faults] == [("address", 10, 60, 0, 0, 253), ("stuck1", 3, 0, 7, 0, -1)]
    assert [fault.macro for fault in tm.faults_from_plusargs("+sram_fault=stuck0 +sram_fault_macro=.gamma.")] == [11]
    assert len(tm.faults_from_plusargs("+sram_fault=stuck0 +sram_fault_macro=bank[")) == 10


def test_memory_cases_file_is_current():
    # The bench holds its own failing reads to this file; regenerate it with tests/gen_cases.py
    import os
    import sys
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests"))
    import gen_cases
    words = []
    with open(os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "memory_test_cases.hex")) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    expected = []
    for faults in gen_cases.fault_sets():
        for select in gen_cases.SELECTS:
            expected += gen_cases.memory_case(select, faults)[0]
    assert words[0] == len(expected) // gen_cases.CASE_WORDS
    assert words[1:] == expected
