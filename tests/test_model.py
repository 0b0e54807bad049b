# ============================================================================
# test_model.py : tests of the queue reference model
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from wpq_model import (BEAT_BYTES, LINE_BYTES, Bank, Beat, ProtocolError,  # noqa: E402
                       Queue, bank_index)

FULL_BEAT = (1 << BEAT_BYTES) - 1
FULL_LINE = (1 << LINE_BYTES) - 1


# ----------------------------------------------------------------------------
# Bank driver
# ----------------------------------------------------------------------------

def beats(src, addr, value, be0=FULL_BEAT, be1=FULL_BEAT, write_id=None):
    write_id = value if write_id is None else write_id
    return (Beat(src, True, addr, bytes([value]) * BEAT_BYTES, be0, 0, write_id),
            Beat(src, False, addr, bytes([value]) * BEAT_BYTES, be1, 0, write_id))


def run_bank(schedule, cycles=40, credits=3, hold_credits=False, **options):
    """Drive a bank with {cycle: beat} on its wr_* pins.

    A line on the wr_* pins in cycle c is matched in c + 1, written in c + 2
    and c + 3, can be picked in c + 4 and is on dr_* in c + 6.
    """
    bank = Bank(0, entries_per_source=4, drain_credits=credits, **options)
    drained = []
    returns = []
    for cycle in range(cycles):
        credit = bool(returns) and returns[0] <= cycle and not hold_credits
        if credit:
            returns.pop(0)
        line, _, _ = bank.step(schedule.get(cycle), credit)
        if line is not None:
            drained.append((cycle, line))
            returns.append(cycle + 2)
    return bank, drained


def place(schedule, cycle, pair, gap=1):
    schedule[cycle] = pair[0]
    schedule[cycle + gap] = pair[1]


def events(bank, kind):
    return [e for e in bank.trace if e[1] == kind]


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def test_hash_keeps_channel_bit():
    for addr in (0x0, 0x1, 0x2, 0x3, 0xAAAA_AAAA, 0x5555_5555, 0xFFFF_FFFF):
        for mode in (0, 1):
            assert bank_index(addr, mode) >> 1 == addr & 1


def test_hash_modes():
    assert bank_index(0b0010, 0) == 1
    assert bank_index(0b1010, 0) == 1
    assert bank_index(0b1010, 1) == 0
    assert bank_index(0b1000, 1) == 1
    assert bank_index(0b1001, 1) == 3


# ----------------------------------------------------------------------------
# Whole queue
# ----------------------------------------------------------------------------

def test_idle_latency_and_completion():
    q = Queue()
    q.write(0, 0x40, tag=0x123)
    q.run_until_idle()
    assert [w.cycle for w in q.media_writes] == [13]
    assert q.completions == [(5, 0, 0x123, 1)]
    assert q.media_writes[0].port == 0


def test_two_ports_one_line_keep_completion_order():
    q = Queue()
    first = q.write(0, 0x80, bytes([1]) * LINE_BYTES)
    second = q.write(1, 0x80, bytes([2]) * LINE_BYTES)
    q.run_until_idle()
    order = [c[3] for c in q.completions]
    assert sorted(order) == sorted([first, second])
    writes = q.media_for(0x80)
    assert len(writes) == 2
    assert [w.data[0] for w in writes] == order


def test_media_port_follows_address_bit0():
    q = Queue()
    for port, addr in enumerate((0x10, 0x11, 0x12, 0x13)):
        q.write(port, addr)
    q.run_until_idle()
    assert {w.addr: w.port for w in q.media_writes} == {0x10: 0, 0x11: 1, 0x12: 0, 0x13: 1}


def test_merge_with_media_held():
    q = Queue()
    q.media_ready = [False, False]
    for n in range(12):
        q.write(0, 0x100 + 4 * n)
    q.write(1, 0x200, bytes([0xA1]) * LINE_BYTES, be=0xFF, start=40)
    q.run(80)
    q.write(1, 0x200, bytes([0xB2]) * LINE_BYTES, be=0xF0 | (0xF << 32))
    q.run(40)
    q.media_ready = [True, True]
    q.run_until_idle()
    writes = q.media_for(0x200)
    assert len(writes) == 1
    assert writes[0].mask == 0xFF | (0xF << 32)
    assert list(writes[0].data[:8]) == [0xA1] * 4 + [0xB2] * 4
    assert writes[0].data[32] == 0xB2


def golden_image(q, written):
    image = {}
    for _, _, _, write_id in q.completions:
        addr, data, be = written[write_id]
        line = image.setdefault(addr, [None] * LINE_BYTES)
        for byte in range(LINE_BYTES):
            if (be >> byte) & 1:
                line[byte] = data[byte]
    return image


@pytest.mark.parametrize("seed", range(4))
def test_random_traffic_eco_keeps_every_completed_write(seed):
    rng = random.Random(seed)
    q = Queue(erratum=False, entries_per_source=8)
    written = {}
    addrs = [0x100 * n for n in range(3)]
    for _ in range(150):
        port = rng.randrange(4)
        addr = rng.choice(addrs)
        be = rng.getrandbits(64)
        data = bytes(rng.getrandbits(8) for _ in range(LINE_BYTES))
        write_id = q.write(port, addr, data, be, start=rng.randrange(300))
        written[write_id] = (addr, data, be)
    for _ in range(600):
        q.media_ready = [rng.random() < 0.7, rng.random() < 0.7]
        q.step()
    q.media_ready = [True, True]
    q.run_until_idle()
    assert len(q.completions) == len(written)
    assert q.memory() == golden_image(q, written)


# ----------------------------------------------------------------------------
# Bank tables
# ----------------------------------------------------------------------------

def test_same_source_merge_before_pick():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1, be0=0x0F, be1=0))
    place(schedule, 2, beats(0, 0x7, 2, be0=0xF0, be1=0x1))
    bank, drained = run_bank(schedule)
    assert len(events(bank, "merge")) == 1
    assert len(drained) == 1
    line = drained[0][1]
    assert line.mask == 0xFF | (1 << 32)
    assert list(line.data[:8]) == [1] * 4 + [2] * 4


def test_other_source_allocates_blocked_behind():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 2, beats(1, 0x7, 2))
    bank, drained = run_bank(schedule)
    allocated = events(bank, "allocate_blocked")
    assert len(allocated) == 1 and allocated[0][3] == 2
    assert [line.data[0] for _, line in drained] == [1, 2]
    assert drained[1][0] > drained[0][0]


def test_link_made_in_pick_cycle_is_not_missed():
    # source 0's line is picked in cycle 4; source 1 matches in that cycle
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 3, beats(1, 0x7, 2))
    bank, drained = run_bank(schedule)
    pick = events(bank, "pick")[0]
    link = events(bank, "allocate_blocked")[0]
    assert pick[0] == link[0] == 4
    assert [line.data[0] for _, line in drained] == [1, 2]


def test_write_after_pick_links_behind_draining_entry():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 4, beats(1, 0x7, 2))
    bank, drained = run_bank(schedule)
    assert len(events(bank, "allocate_behind_draining")) == 1
    assert [line.data[0] for _, line in drained] == [1, 2]


def test_open_set_wins_over_clear_at_one_edge():
    # the merge of the second line is matched at the edge that clears open
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1, be0=0x1, be1=0))
    place(schedule, 2, beats(0, 0x7, 2, be0=0x2, be1=0))
    bank, drained = run_bank(schedule)
    merge = events(bank, "merge")[0]
    clear = [e for e in events(bank, "write") if e[3] == 1 and e[4] == 1][0]
    assert merge[0] == clear[0] == 3
    assert len(drained) == 1
    assert drained[0][1].mask == 0x3


def test_clear_winning_would_lose_the_merge():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1, be0=0x1, be1=0))
    place(schedule, 2, beats(0, 0x7, 2, be0=0x2, be1=0))
    _, drained = run_bank(schedule, open_set_wins=False, erratum=False)
    assert len(drained) == 1
    assert drained[0][1].mask == 0x1


def test_erratum_window_is_one_cycle():
    lost = []
    for start in range(2, 8):
        schedule = {}
        place(schedule, 0, beats(0, 0x7, 1, be0=0x1, be1=0))
        place(schedule, start, beats(0, 0x7, 2, be0=0x2, be1=0))
        _, drained = run_bank(schedule, erratum=True)
        mask = 0
        for _, line in drained:
            mask |= line.mask
        if mask != 0x3:
            lost.append(start)
    assert lost == [3]


def test_erratum_merges_into_picked_entry():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 3, beats(0, 0x7, 2))
    bank, drained = run_bank(schedule, erratum=True)
    merge = events(bank, "merge")[0]
    pick = events(bank, "pick")[0]
    assert merge[0] == pick[0] == 4 and merge[4] is True
    assert [line.data[0] for _, line in drained] == [1]


def test_eco_refuses_merge_in_pick_cycle():
    for start in range(2, 8):
        schedule = {}
        place(schedule, 0, beats(0, 0x7, 1, be0=0x1, be1=0))
        place(schedule, start, beats(0, 0x7, 2, be0=0x2, be1=0))
        bank, drained = run_bank(schedule, erratum=False)
        mask = 0
        for _, line in drained:
            mask |= line.mask
        assert mask == 0x3, start
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 3, beats(0, 0x7, 2))
    bank, drained = run_bank(schedule, erratum=False)
    assert not events(bank, "merge")
    assert [line.data[0] for _, line in drained] == [1, 2]


def test_refused_write_is_unblocked_and_unlinked():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 3, beats(0, 0x7, 2))
    bank = Bank(0, entries_per_source=4, erratum=False)
    for cycle in range(5):
        bank.step(schedule.get(cycle), False)
    pick = events(bank, "pick")[0]
    refused = events(bank, "allocate_refused")[0]
    assert pick[0] == refused[0] == 4
    picked, new = pick[2], refused[2]
    assert refused[4] == picked and new == picked + 1
    assert bank.entries[picked].draining and bank.entries[picked].successor is None
    assert bank.entries[picked].youngest and bank.entries[new].youngest
    assert not bank.entries[new].blocked


def test_other_source_links_behind_the_refused_write():
    # source 1 matches in the drain cycle of source 0's first entry, while
    # that entry and the refused write both hold the youngest flag
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    first, second = beats(0, 0x7, 2)
    schedule[3] = first
    schedule[5] = second
    other = beats(1, 0x7, 3)
    schedule[4] = other[0]
    schedule[6] = other[1]
    bank, drained = run_bank(schedule, erratum=False)
    refused = events(bank, "allocate_refused")[0]
    linked = events(bank, "allocate_blocked")[0]
    assert linked[0] == 5 and linked[4] == refused[2]
    assert [line.data[0] for _, line in drained] == [1, 2, 3]


def test_erratum_at_top_level():
    for erratum, expected in ((True, [0x11]), (False, [0x11, 0x22])):
        q = Queue(erratum=erratum)
        q.write(0, 0x40, bytes([0x11]) * LINE_BYTES)
        q.write(0, 0x40, bytes([0x22]) * LINE_BYTES, start=3)
        q.run_until_idle()
        assert len(q.completions) == 2
        assert [w.data[0] for w in q.media_for(0x40)] == expected


# The directed pick-cycle case, with the second write's first beat 2, 3 and
# 4 cycles after the first write's. Only the frozen design at 3 differs.
@pytest.mark.parametrize("erratum", (True, False))
@pytest.mark.parametrize("start, media", ((2, [(15, 0x22)]),
                                          (3, [(13, 0x11), (16, 0x22)]),
                                          (4, [(13, 0x11), (17, 0x22)])))
def test_pick_cycle_case(erratum, start, media):
    q = Queue(erratum=erratum)
    q.write(0, 0x40, bytes([0x11]) * LINE_BYTES, tag=1)
    q.write(0, 0x40, bytes([0x22]) * LINE_BYTES, tag=2, start=start)
    q.run_until_idle()
    assert [(c[0], c[2]) for c in q.completions] == [(5, 1), (start + 5, 2)]
    if erratum and start == 3:
        media = [(13, 0x11)]
    assert [(w.cycle, w.data[0]) for w in q.media_for(0x40)] == media
    assert all(w.port == 0 for w in q.media_writes)


def test_drain_needs_credit():
    schedule = {}
    place(schedule, 0, beats(0, 0x7, 1))
    place(schedule, 2, beats(1, 0x9, 2))
    bank, drained = run_bank(schedule, credits=1, hold_credits=True)
    assert len(drained) == 1
    assert any(e.valid for e in bank.entries)


def test_first_beat_without_credit_is_an_error():
    bank = Bank(0, entries_per_source=1)
    with pytest.raises(ProtocolError):
        for cycle, pair in enumerate((beats(0, 0x1, 1), beats(0, 0x2, 2))):
            bank.step(pair[0])
            bank.step(pair[1])


# ----------------------------------------------------------------------------
# Hold-off
# ----------------------------------------------------------------------------

def test_flush_done_after_every_whole_line():
    q = Queue()
    for port in range(4):
        for n in range(5):
            q.write(port, 0x10 * n + port)
    q.run(4)
    q.flush_req = True
    done_at = None
    for _ in range(200):
        q.step()
        if q.flush_done and done_at is None:
            done_at = q.cycle
            resident = q.resident()
    assert done_at is not None and not resident
    last_media = max(w.cycle for w in q.media_writes)
    assert done_at > last_media
    accepted = len(q.completions)
    q.flush_req = False
    q.run(3)
    assert not q.flush_done
    q.run_until_idle()
    assert len(q.completions) == 20 > accepted


def test_lone_first_beat_waits_out_the_flush():
    q = Queue()
    q.write(0, 0x20, pause=30)
    q.run(3)
    q.flush_req = True
    q.run(40)
    assert q.flush_done
    assert not q.completions
    q.flush_req = False
    q.run_until_idle()
    assert len(q.media_writes) == 1


def test_hash_change_only_on_empty():
    q = Queue(hash_sel=0)
    addr = 0b1000
    for n in range(6):
        q.write(n % 4, addr)
    q.run(6)
    q.apb_hash(1)
    q.write(1, addr, start=8)
    q.run_until_idle()
    assert len(q.hash_changes) == 1
    changed = q.hash_changes[0][0]
    banks = [q.banks[b] for b in range(4)]
    before = [e for b in banks for e in b.trace if e[1].startswith("allocate") and e[0] < changed]
    after = [e for b in banks for e in b.trace if e[1].startswith("allocate") and e[0] > changed]
    assert before and after
    assert all(e[0] < changed for e in events(q.banks[bank_index(addr, 0)], "free"))
    assert events(q.banks[bank_index(addr, 1)], "allocate")
    assert len(q.media_for(addr)) == 7


def test_hash_change_waits_for_sideband_flush():
    q = Queue()
    q.write(0, 0x8)
    q.flush_req = True
    q.run(3)
    q.apb_hash(1)
    q.run(60)
    assert q.flush_done and q.hash_sel == 0
    assert q.causes["hash"]
    q.flush_req = False
    q.run(40)
    assert q.hash_sel == 1 and not q.hold()


def test_apb_flush_does_not_release_sideband():
    q = Queue()
    q.flush_req = True
    q.apb_flush()
    q.run(40)
    assert q.apb_flush_done == 1
    assert q.flush_done and q.hold()
    q.write(0, 0x4)
    q.run(20)
    assert not q.completions


def test_back_to_back_rewrites_keep_the_entry_open():
    q = Queue(erratum=False)
    for n in range(10):
        q.write(0, 0x40, bytes([n + 1]) * LINE_BYTES)
    q.run_until_idle()
    writes = q.media_for(0x40)
    assert len(writes) == 1
    assert writes[0].data[0] == 10
    assert writes[0].cycle == 13 + 2 * 9
