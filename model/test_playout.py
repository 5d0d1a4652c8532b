#!/usr/bin/env python3
import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from playout import (ACQUIRE_TURNS, CELL_PERIOD_NS, NOMINAL, ONE, SEQ_MOD, Slot, SlotConfig, SlotRun,
                     in_window, input_cycles_per_kcell, link_load, offset, output_cycles_per_kcell)

NO_FAULT = (False, False)
NO_LINK_FAULT = [False] * 4


def acquired_slot(next_seq=100, config=None):
    slot = Slot(0, config)
    slot.arrive(0, next_seq + 1, 0, 200)
    slot.arrive(1, next_seq + 1, 0, 200)
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "acquired" and result.seq == next_seq, result
    return slot


def test_rates():
    assert NOMINAL == round(384 * 2.43 / 1062.5 * ONE)
    assert abs(output_cycles_per_kcell() - 3415.96) < 0.05
    assert abs(input_cycles_per_kcell() - 3416.0) < 0.5
    assert abs(link_load() - 0.937) < 0.001


def test_window():
    assert in_window(5, 5) and in_window(8, 5)
    assert not in_window(9, 5) and not in_window(4, 5)
    assert in_window(1, 65534) and not in_window(2, 65534)
    slot = acquired_slot(100)
    assert slot.arrive(0, 103, 1, 300)
    assert slot.planes[0].high_seq == 103 and slot.planes[0].link == 1
    assert not slot.arrive(0, 104, 0, 300)
    assert slot.planes[0].outside and slot.outside == [1, 0, 0, 0]
    assert not slot.arrive(1, 99, 1, 300)
    assert slot.outside == [1, 0, 0, 1]
    assert slot.arrive(0, 102, 0, 300)
    assert slot.planes[0].high_seq == 103 and not slot.planes[0].outside


def test_acquisition():
    slot = Slot(0)
    for turn in range(3):
        assert slot.turn(NO_FAULT, NO_LINK_FAULT).action == "acquiring"
    slot.arrive(0, 1000, 0, 200)
    slot.arrive(0, 1001, 0, 200)
    slot.arrive(0, 1002, 0, 200)
    slot.arrive(1, 1000, 0, 1000)
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "acquired" and result.seq == 1000, result
    assert slot.planes[0].present == [True, True, True, False]
    assert slot.planes[1].present == [True, False, False, False]
    # the slot starts half an increment early, carried in the accumulator
    assert slot.config.accumulator == ONE // 2 + NOMINAL // 2 and not slot.planes[1].acquire

    # one plane alone ends acquisition after eight turns
    slot = Slot(0)
    slot.arrive(1, 7, 1, 200)
    actions = [slot.turn(NO_FAULT, NO_LINK_FAULT).action for turn in range(ACQUIRE_TURNS)]
    assert actions[:-1] == ["acquiring"] * (ACQUIRE_TURNS - 1) and actions[-1] == "acquired"
    assert slot.planes[0].next_seq == 6 and slot.planes[1].next_seq == 6

    # entries outside the new window are cleared
    slot = Slot(0)
    for seq in (20, 21, 22, 23):
        slot.arrive(0, seq, 0, 200)
    slot.arrive(1, 19, 0, 900)
    slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert slot.planes[0].next_seq == 20
    assert slot.planes[0].present == [True, True, True, True]
    assert slot.planes[1].present == [False, False, False, False]

    # nothing present while a healthy plane sees cells outside the window
    slot = acquired_slot(100)
    slot.arrive(0, 500, 0, 200)
    assert slot.turn(NO_FAULT, NO_LINK_FAULT).action == "acquire"
    assert slot.planes[0].acquire and slot.planes[1].acquire and slot.slips == 0


def test_acquisition_with_a_lost_cell():
    slot = Slot(0)
    slot.config.enable = False
    assert slot.turn(NO_FAULT, NO_LINK_FAULT).action == "disabled"
    slot.config.enable = True
    slot.start_acquisition()

    # plane B alone, 32144 lost
    stored = {}
    deliveries = [[32139], [32140], [32141], [32142], [32143], [], [32145], []]
    for turn, cells in enumerate(deliveries):
        for seq in cells:
            if slot.arrive(1, seq, 0, 900):
                stored[seq % 4] = seq
        result = slot.turn(NO_FAULT, NO_LINK_FAULT)
        expected = "acquired" if turn == ACQUIRE_TURNS - 1 else "acquiring"
        assert result.action == expected, (turn, result)
    assert result.seq == 32144, result
    if slot.arrive(1, 32146, 0, 900):
        stored[32146 % 4] = 32146

    outcome = []
    for turn in range(3):
        result = slot.turn(NO_FAULT, NO_LINK_FAULT)
        if result.action == "skip":
            outcome.append((result.seq, None))
        elif result.action == "read":
            plane = slot.select(result.read, NO_FAULT)
            assert plane == 1 and stored[result.seq % 4] == result.seq, (result.seq, stored)
            slot.retire(result.seq)
            outcome.append((result.seq, plane))
    assert outcome == [(32144, None), (32145, 1), (32146, 1)], outcome
    assert slot.slips == 1

    # a cell four or more behind high_seq is dropped, one to three behind is kept
    slot = Slot(0)
    assert slot.arrive(0, 20, 1, 200) and slot.arrive(0, 23, 1, 200)
    assert slot.planes[0].present == [True, False, False, True]
    assert slot.arrive(0, 21, 1, 200) and slot.planes[0].high_seq == 23
    assert not slot.arrive(0, 19, 1, 200) and slot.outside == [0, 1, 0, 0]
    assert slot.planes[0].present == [True, True, False, True]
    assert slot.arrive(0, 30, 1, 200) and slot.planes[0].present == [False, False, True, False]


def test_playout_and_slips():
    slot = acquired_slot(100)
    slot.arrive(0, 100, 0, 200)
    slot.arrive(1, 100, 0, 200)
    slot.config.accumulator = ONE - NOMINAL
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "read" and result.seq == 100 and result.plane == 0
    assert slot.config.accumulator == 0
    assert slot.select(result.read, NO_FAULT) == 0
    slot.retire(100)
    assert slot.planes[1].next_seq == 101 and not slot.planes[1].present[0]

    # no credit, no read
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "wait" and slot.config.accumulator == NOMINAL + result.rate_adjust

    # missing on both planes is a slip
    for word in slot.planes:
        word.present[1] = False
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "skip" and result.seq == 101 and slot.slips == 1
    assert slot.planes[0].next_seq == 102

    # busy turn keeps the credit, saturating below two
    slot.arrive(0, 102, 0, 200)
    slot.config.accumulator = ONE + ONE // 2
    assert slot.turn(NO_FAULT, NO_LINK_FAULT, busy=True).action == "busy"
    assert slot.config.accumulator == 2 * ONE - 1

    # the pending flag pays for a cell and the credit stays
    slot.pending = True
    slot.config.accumulator = 0
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.action == "read" and not slot.pending
    assert slot.config.accumulator == NOMINAL + result.rate_adjust


def test_plane_choice():
    slot = acquired_slot(100)
    slot.arrive(1, 100, 1, 900)
    slot.config.accumulator = ONE
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert result.plane == 1 and slot.active == 1 and slot.switches == 1

    # not revertive
    slot.retire(100)
    slot.arrive(0, 101, 0, 200)
    slot.arrive(1, 101, 1, 900)
    slot.config.accumulator = ONE
    assert slot.turn(NO_FAULT, NO_LINK_FAULT).plane == 1 and slot.switches == 1

    # a faulted plane's present bits count as clear
    slot.retire(101)
    slot.arrive(1, 102, 1, 900)
    slot.config.accumulator = ONE
    result = slot.turn((False, True), NO_LINK_FAULT)
    assert result.action == "skip" and slot.active == 0 and slot.slips == 1

    # the link that last delivered decides health
    slot = acquired_slot(100)
    slot.arrive(0, 100, 1, 200)
    slot.arrive(1, 100, 0, 900)
    link_fault = [False, True, False, False]
    slot.config.accumulator = ONE
    result = slot.turn(NO_FAULT, link_fault)
    assert result.action == "read" and result.plane == 1


def test_neither_healthy():
    slot = acquired_slot(100)
    slot.config.rate_adjust = 40
    for seq in range(100, 104):
        slot.arrive(0, seq, 0, 200)
        slot.arrive(1, seq, 0, 200)
    faults = (True, True)
    for turn in range(6):
        slot.turn(faults, NO_LINK_FAULT)
        assert slot.active == 0 and slot.config.rate_adjust == 40
    link_fault = [True, False, True, False]
    for turn in range(6):
        slot.turn(NO_FAULT, link_fault)
        assert slot.active == 0 and slot.config.rate_adjust == 40
    assert slot.switches == 0


def test_fault_moves():
    slots = [acquired_slot(10) for number in range(8)]
    for slot in slots[:5]:
        slot.fault_rise((True, False), 0)
    assert all(slot.active == 1 for slot in slots[:5])
    assert all(slot.active == 0 for slot in slots[5:])
    slots[0].fault_rise((True, True), 1)
    assert slots[0].active == 1

    # a read whose plane faults before its data comes is corrected, or slips
    slot = acquired_slot(100)
    slot.arrive(0, 100, 0, 200)
    slot.config.accumulator = ONE
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert slot.select(result.read, (True, False)) is None and slot.slips == 1
    slot = acquired_slot(100)
    slot.arrive(0, 100, 0, 200)
    slot.arrive(1, 100, 0, 200)
    slot.config.accumulator = ONE
    result = slot.turn(NO_FAULT, NO_LINK_FAULT)
    assert slot.select(result.read, (True, False)) == 1


def test_rate_loop():
    config = SlotConfig(slew_limit=5, rate_limit=10)
    slot = acquired_slot(100, config)
    for seq in range(100, 104):
        slot.arrive(0, seq, 0, 200)
        slot.arrive(1, seq, 0, 200)
    previous = 0
    for turn in range(40):
        result = slot.turn(NO_FAULT, NO_LINK_FAULT)
        assert abs(config.rate_adjust - previous) <= 5
        assert abs(config.rate_adjust) <= 80
        previous = config.rate_adjust
    assert config.rate_adjust == 80


def test_rate_loop_stale_plane():
    # plane B healthy but silent, so its high_seq stays at 0 from the reset
    lost = {(1, (56704 + k) % SEQ_MOD) for k in range(400)}
    run = SlotRun(skew_ns=0.0, turns=240, first_seq=56704, lost=lost).run()
    assert run.slot.planes[1].high_seq == 0 and not run.slot.planes[1].reported
    assert run.played[0][1] == 56708, run.played[0]
    assert len(run.played) >= 200 and first_play_only(run)
    assert max(abs(rate) for rate in run.rates) <= 860, max(abs(rate) for rate in run.rates)


def test_rate_loop_lone_plane():
    # plane A alone carries the slot, with a latency of 3,690 ns, at target 1
    # with the widest slew and a rate limit of 4095. Plane B never carries it,
    # so its latency field keeps the reset's 0 and enters no correction.
    first = 4200
    lost = {(1, (first + k) % SEQ_MOD) for k in range(1400)}
    config = SlotConfig(target=1, slew_limit=255, rate_limit=4095)
    run = SlotRun(skew_ns=0.0, turns=1300, first_seq=first, lost=lost, config=config)
    run.events = [(time_ns, plane, seq, 3690) for time_ns, plane, seq, latency in run.events]
    run.run()
    assert not run.slot.planes[1].carried and run.slot.planes[0].carried
    assert len(run.played) >= 1100 and plays_in_order(run.played), run.slot.slips
    assert max(abs(rate) for rate in run.rates) <= 4096, max(abs(rate) for rate in run.rates)


def plays_in_order(played):
    skips = [entry for entry in played[1:] if entry[2] is None]
    sequences = [entry[1] for entry in played]
    in_order = sequences == [(sequences[0] + k) % SEQ_MOD for k in range(len(sequences))]
    return not skips and in_order


def first_play_only(run):
    return plays_in_order(run.played)


def test_skew_runs():
    for skew in (400.0, -400.0, 800.0, -800.0):
        run = SlotRun(skew_ns=skew, turns=1500, first_seq=40000).run()
        assert first_play_only(run)
        assert run.acquired_ns < abs(skew) + 2 * CELL_PERIOD_NS + 384 / 1.0625
        assert 1.5 < float(run.positions[0]) < 3.0

    # one plane loses cells, the other covers them
    lost = {(0, 40100), (0, 40101), (1, 40300)}
    run = SlotRun(skew_ns=400.0, turns=1000, first_seq=40000, lost=lost).run()
    assert first_play_only(run) and run.slot.switches >= 1

    # both planes lose one cell
    lost = {(0, 40100), (1, 40100)}
    run = SlotRun(skew_ns=400.0, turns=1000, first_seq=40000, lost=lost).run()
    assert [entry[1] for entry in run.played[1:] if entry[2] is None] == [40100]

    # at no skew acquisition ends on the first cell and the first play slips
    run = SlotRun(skew_ns=0.0, turns=100, first_seq=40000).run()
    assert run.played[0] == (run.played[0][0], 39999, None) and run.slot.slips == 1


def test_restart_after_step_back():
    # both planes step back by 12 sequences at 40200
    step = 40200
    run = SlotRun(skew_ns=400.0, turns=600, first_seq=40000)
    stepped_ns = min(time_ns for time_ns, plane, seq, latency in run.events if seq == step)
    run.events = [(time_ns, plane, seq - 12 if seq >= step else seq, latency)
                  for time_ns, plane, seq, latency in run.events]
    run.run()

    before = [entry for entry in run.played if entry[0] < stepped_ns]
    after = [entry for entry in run.played if entry[0] >= stepped_ns]
    assert plays_in_order(before)

    # the new numbering is played once a read lies behind the entry before it
    restarted = [k for k in range(1, len(after))
                 if after[k][2] is not None and offset(after[k][1], after[k - 1][1]) <= 0]
    assert restarted, "the slot never plays the new numbering"
    resumed = after[restarted[0]:]
    turns = (resumed[0][0] - stepped_ns) / run.turn_ns
    assert turns <= 24, turns
    assert plays_in_order(resumed) and len(resumed) > 300
    assert not run.slot.planes[0].anchored


def test_plane_fault_run():
    def faults(time_ns):
        return (40000 <= time_ns < 80000, 120000 <= time_ns < 160000)
    for skew in (400.0, -400.0):
        run = SlotRun(skew_ns=skew, turns=600, first_seq=3, faults=faults).run()
        assert first_play_only(run) and run.slot.switches == 2
        planes = [(time, plane) for time, seq, plane in run.played]
        assert all(plane == 1 for time, plane in planes if 40000 <= time < 120000)
        assert all(plane == 0 for time, plane in planes if 120000 <= time < 200000)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {test.__name__}  {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
