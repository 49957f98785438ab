import random

import pytest

from rsl_ref import (
    ALL_ENABLES, DROP_LIMIT, ENTRIES, ERROR, MAX_PIECES, OKAY, AmbiguousLine, CombiningBuffer, IllegalLine, Model,
    ProtocolError, piece_count,
)

BASE = 0x1000
SIZE = 0x10000


def pattern(tag, offset, length):
    return bytes((tag * 17 + offset + index) & 0xFF for index in range(length))


def model_with_segments():
    model = Model()
    for port in range(4):
        model.set_segment(port, 0, BASE + 0x100 * port, SIZE)
    return model


def put(model, port, offset, length, group, tag, segment=0):
    return model.store(port, segment, offset, length, group, pattern(tag, offset, length))


def line_of(pieces):
    values = {}
    for piece in pieces:
        values.update(piece.values)
    data = bytearray(64)
    enables = 0
    for index, value in values.items():
        data[index] = value
        enables |= 1 << index
    line = pieces[0].line
    return line & 7, line, pieces[0].group, enables, bytes(data)


# segment check and pieces

def test_unaligned_store_makes_three_pieces():
    model = model_with_segments()
    store = put(model, 0, 0x20, 100, 1, 1)

    assert piece_count(0x20, 100) == 3
    assert [piece.line for piece in store.pieces] == [BASE, BASE + 1, BASE + 2]
    assert sorted(store.pieces[0].values) == list(range(32, 64))
    assert len(store.pieces[1].values) == 64
    assert sorted(store.pieces[2].values) == [0, 1, 2, 3]


def test_line_address_wraps_at_34_bits():
    model = Model()
    model.set_segment(0, 9, (1 << 34) - 1, SIZE)
    store = put(model, 0, 64, 8, 0, 1, segment=9)
    assert store.pieces[0].line == 0


@pytest.mark.parametrize("offset, length, passes", [
    (SIZE - 8, 8, True),
    (SIZE - 8, 9, False),
    (0, 4096, True),
    (0, 4097, False),
    (0, 0, False),
])
def test_segment_bounds(offset, length, passes):
    model = model_with_segments()
    data = pattern(1, offset, length)
    assert (model.store(0, 0, offset, length, 0, data) is not None) == passes
    assert model.drops[0] == (0 if passes else 1)


def test_permission_and_valid_bits():
    model = Model()
    model.set_segment(1, 3, BASE, SIZE, write=False)
    model.set_segment(1, 4, BASE, SIZE, valid=False)
    assert model.store(1, 3, 0, 8, 0, bytes(8)) is None
    assert model.store(1, 4, 0, 8, 0, bytes(8)) is None
    assert model.store(1, 5, 0, 8, 0, bytes(8)) is None
    assert model.drops[1] == 3


def test_dr6_offset_that_wraps_is_dropped():
    model = model_with_segments()
    model.set_segment(2, 7, BASE, (1 << 28) - 1)

    assert model.store(2, 7, 0xFF_FFFF_FFF0, 32, 0, bytes(32)) is None
    assert model.store(2, 7, 1 << 28, 8, 0, bytes(8)) is None
    assert model.drops[2] == 2
    assert model.history == {}
    assert model.unwritten() == []


def test_drop_counter_saturates_and_clears_on_write():
    model = model_with_segments()
    model.drops[3] = DROP_LIMIT - 1
    model.store(3, 200, 0, 8, 0, bytes(8))
    model.store(3, 200, 0, 8, 0, bytes(8))
    assert model.ahb_read(0x300C) == (OKAY, DROP_LIMIT)

    assert model.ahb_write(0x300C, 0x1234) == OKAY
    assert model.ahb_read(0x300C) == (OKAY, 0)


# registers

def test_segment_registers_use_one_staging_register():
    model = Model()
    assert model.ahb_write(0x0800 + 8 * 5, 0x89AB_CDEF) == OKAY
    assert model.ahb_read(0x0800 + 8 * 5) == (OKAY, 0)

    high = 0x2 | 0x40 << 2 | 1 << 30 | 1 << 31
    assert model.ahb_write(0x0800 + 8 * 6 + 4, high) == OKAY
    entry = model.tables[1][6]
    assert (entry.base, entry.size, entry.write, entry.valid) == (0x2_89AB_CDEF, 0x40, True, True)
    assert model.ahb_read(0x0800 + 8 * 6) == (OKAY, 0x89AB_CDEF)
    assert model.ahb_read(0x0800 + 8 * 6 + 4) == (OKAY, high)


def test_group_registers():
    model = Model()
    assert model.ahb_write(0x2000 + 8 * 200, 0xFFFF_FFFF) == OKAY
    assert model.ahb_read(0x2000 + 8 * 200) == (OKAY, (1 << 22) - 1)
    assert model.ahb_write(0x2004 + 8 * 201, 0x7FFF_FFFF) == OKAY
    assert model.ahb_read(0x2004 + 8 * 201) == (OKAY, (1 << 22) - 1)


@pytest.mark.parametrize("address, size", [
    (0x2800, 2),
    (0x2FFC, 2),
    (0x3010, 2),
    (0x2002, 2),
    (0x2000, 1),
    (0x2000, 3),
])
def test_register_errors(address, size):
    model = Model()
    assert model.ahb_write(address, 1, size) == ERROR
    assert model.ahb_read(address, size) == (ERROR, 0)


def test_address_bits_above_13_are_ignored():
    model = Model()
    assert model.ahb_write(0xC000_2000 + 8 * 3, 77) == OKAY
    assert model.count(3) == 77


def test_registers_refused_while_tables_clear():
    model = Model()
    model.reset_core(cleared=False)
    assert model.ahb_write(0x2000, 1) == ERROR
    assert model.ahb_read(0x3000) == (ERROR, 0)
    model.clearing_done()
    assert model.ahb_write(0x2000, 1) == OKAY


# merges and order

def test_dr3_stores_of_two_groups_never_share_a_line():
    model = model_with_segments()
    first = put(model, 0, 0, 96, 3, 1)
    second = put(model, 0, 96, 32, 4, 2)
    model.arm(3, 2)
    model.arm(4, 1)

    merged_data = bytearray(line_of([first.pieces[1]])[4])
    merged_data[32:] = line_of(second.pieces)[4][32:]
    with pytest.raises(IllegalLine):
        model.line((BASE + 1) & 7, BASE + 1, 3, ALL_ENABLES, bytes(merged_data))

    model.line(*line_of([first.pieces[0]]))
    model.line(*line_of([first.pieces[1]]))
    model.line(*line_of(second.pieces))
    assert model.ack(BASE & 7) == []
    assert model.ack((BASE + 1) & 7) == [3]
    assert model.ack((BASE + 1) & 7) == [4]
    assert (model.count(3), model.count(4)) == (2, 1)


def test_dr4_entry_closes_at_127_pieces():
    model = model_with_segments()
    stores = [put(model, 1, 0x40, 8, 9, tag) for tag in range(200)]
    model.arm(9, 200)

    with pytest.raises(IllegalLine):
        model.line(*line_of([stores[MAX_PIECES].pieces[0]]))

    first = model.line(*line_of([stores[MAX_PIECES - 1].pieces[0]]))
    second = model.line(*line_of([stores[-1].pieces[0]]))
    assert (len(first.pieces), len(second.pieces)) == (127, 73)
    assert model.ack(first.channel) == []
    assert model.ack(second.channel) == [9]
    assert model.count(9) == 200
    assert model.take_notifications() == [9]


def test_r2_1_entries_of_one_line_leave_in_allocation_order():
    model = model_with_segments()
    older = put(model, 2, 0, 8, 1, 1)
    younger = put(model, 2, 0, 8, 2, 2)

    with pytest.raises(IllegalLine):
        model.line(*line_of(younger.pieces))

    address = older.pieces[0].line * 64
    assert model.legal_values(address) == {younger.pieces[0].values[0]}
    assert model.image_errors({address: older.pieces[0].values[0]}) != []


def test_r2_1_closed_entry_of_one_group_still_leaves_first():
    model = model_with_segments()
    older = put(model, 2, 0, 8, 1, 1)
    younger = put(model, 2, 8, 8, 1, 2)

    with pytest.raises(IllegalLine):
        model.line(*line_of(younger.pieces))
    model.line(*line_of(older.pieces))
    model.line(*line_of(younger.pieces))
    assert model.unwritten() == []


def test_r2_2_no_merge_past_a_younger_entry_of_another_group():
    model = model_with_segments()
    a = put(model, 3, 0, 1, 1, 1)
    b = put(model, 3, 0, 1, 2, 2)
    c = put(model, 3, 0, 1, 1, 3)

    with pytest.raises(IllegalLine):
        model.line(*line_of([a.pieces[0], c.pieces[0]]))

    for store in (a, b, c):
        model.line(*line_of(store.pieces))
    address = a.pieces[0].line * 64
    assert model.legal_values(address) == {c.pieces[0].values[0]}
    assert model.image_errors(model.memory) == []


def test_r2_2_no_merge_into_an_entry_that_lost_arbitration():
    model = model_with_segments()
    a = put(model, 3, 0, 1, 1, 1)
    b = put(model, 3, 0, 1, 1, 2)
    c = put(model, 3, 0, 1, 1, 3)

    merged = model.line(*line_of([a.pieces[0], c.pieces[0]]))
    assert len(merged.pieces) == 3
    with pytest.raises(IllegalLine):
        model.line(*line_of(b.pieces))

    address = a.pieces[0].line * 64
    assert model.image_errors({address: b.pieces[0].values[0]}) != []


def test_order_between_ports_is_free():
    for order in ((0, 1), (1, 0)):
        model = model_with_segments()
        model.set_segment(1, 1, BASE, SIZE)
        first = put(model, 0, 0, 4, 5, 1)
        second = put(model, 1, 0, 4, 5, 2, segment=1)
        stores = (first, second)

        for port in order:
            model.line(*line_of(stores[port].pieces))
        assert model.image_errors(model.memory) == []
        assert model.legal_values(BASE * 64) == {first.pieces[0].values[0], second.pieces[0].values[0]}


def test_identical_pieces_of_two_ports_are_ambiguous():
    model = model_with_segments()
    model.set_segment(1, 1, BASE, SIZE)
    first = put(model, 0, 0, 4, 5, 1)
    put(model, 1, 0, 4, 5, 1, segment=1)
    with pytest.raises(AmbiguousLine):
        model.line(*line_of(first.pieces))


# channels and counts

def test_channel_rules():
    model = model_with_segments()
    store = put(model, 0, 0, 8, 0, 1)
    channel, line, group, enables, data = line_of(store.pieces)
    with pytest.raises(IllegalLine):
        model.line(channel ^ 1, line, group, enables, data)
    with pytest.raises(ProtocolError):
        model.ack(channel)

    stores = [put(model, 0, 64 * 8 * index, 8, 0, index) for index in range(1, 34)]
    for store in stores[:32]:
        model.line(*line_of(store.pieces))
    with pytest.raises(ProtocolError):
        model.line(*line_of(stores[32].pieces))


def test_acknowledgments_count_in_transfer_order():
    model = model_with_segments()
    first = put(model, 0, 0, 8, 1, 1)
    second = put(model, 0, 64 * 8, 8, 2, 2)
    model.line(*line_of(first.pieces))
    model.line(*line_of(second.pieces))
    model.ack(BASE & 7)
    assert (model.count(1), model.count(2)) == (1, 0)


def test_dr1_all_ports_in_one_group():
    model = model_with_segments()
    for port in range(4):
        model.set_segment(port, 1, 0x10_0000 * (port + 1), 1 << 20)
        for index in range(2):
            put(model, port, 4096 * index, 4096, 5, port * 2 + index, segment=1)
    model.arm(5, 4 * 2 * 64)

    model.drain()
    assert model.count(5) == 512
    assert model.take_notifications() == [5]


def test_target_write_notifies_at_once():
    model = model_with_segments()
    put(model, 0, 0, 8, 7, 1)
    model.drain()
    model.arm(7, 1)
    assert model.take_notifications() == [7]
    assert model.ahb_read(0x2004 + 8 * 7) == (OKAY, 1)

    put(model, 0, 8, 8, 7, 2)
    model.drain()
    assert model.take_notifications() == []


def test_count_wraps_at_22_bits():
    model = model_with_segments()
    model.ahb_write(0x2000 + 8 * 4, (1 << 22) - 1)
    put(model, 0, 0, 8, 4, 1)
    model.drain()
    assert model.count(4) == 0


# resets

def test_link_reset_may_cut_a_store():
    model = model_with_segments()
    store = put(model, 0, 0, 128, 6, 1)
    model.reset_link(0)
    assert model.legal_values((BASE + 1) * 64) == {None, store.pieces[1].values[0]}

    model.line(*line_of(store.pieces[:1]))
    model.drain()
    assert model.count(6) == 1
    assert model.legal_values((BASE + 1) * 64) == {None}
    assert model.image_errors(model.memory) == []


def test_dr12_core_reset_forgets_outstanding_lines():
    model = model_with_segments()
    store = put(model, 0, 0, 8, 2, 1)
    model.line(*line_of(store.pieces))
    model.reset_core()

    with pytest.raises(ProtocolError):
        model.ack(BASE & 7)
    assert model.count(2) == 0
    assert model.store(0, 0, 0, 8, 2, bytes(8)) is None
    assert model.drops[0] == 1


# random traffic

def test_random_traffic_counts_and_image():
    generator = random.Random(7)
    model = Model()
    for port in range(4):
        model.set_segment(port, 0, BASE, 64 * 32)
    expected = [0] * 256
    for tag in range(400):
        port = generator.randrange(4)
        offset = generator.randrange(64 * 30)
        length = min(generator.choice((8, 64, 100, 300)), 64 * 32 - offset)
        group = generator.randrange(3)
        put(model, port, offset, length, group, tag)
        expected[group] += piece_count(offset, length)

    lines = model.drain()
    assert all(len(line.pieces) <= MAX_PIECES for line in lines)
    assert all(len({piece.group for piece in line.pieces}) == 1 for line in lines)
    assert [model.count(group) for group in range(3)] == expected[:3]
    assert model.image_errors(model.memory) == []


# closing rules of the write-combining buffer

def short_piece(line, group=1, first=0, length=8):
    return (line, group, {index: line & 0xFF for index in range(first, first + length)})


def fill(buffer, lines, gap):
    entries = []
    for line in lines:
        buffer.step(short_piece(line))
        entries.append(buffer.latest[line])
        for _ in range(gap - 1):
            buffer.step()
    return entries


def test_complete_line_closes_with_its_piece():
    buffer = CombiningBuffer()
    buffer.step(short_piece(0x40, first=0, length=32))
    buffer.step()
    closed = buffer.step(short_piece(0x40, first=32, length=32))
    assert [entry.closed_by for entry in closed] == ["complete"]
    assert enables_of_entry(closed[0]) == ALL_ENABLES

    buffer.step(short_piece(0x40, first=8))
    assert len(buffer.entries) == 2


def enables_of_entry(entry):
    mask = 0
    for index in entry.values:
        mask |= 1 << index
    return mask


def test_idle_line_closes_after_16_cycles():
    buffer = CombiningBuffer()
    buffer.step(short_piece(0x80))
    for _ in range(15):
        assert buffer.step() == []
    closed = buffer.step()
    assert [entry.closed_by for entry in closed] == ["idle"]


@pytest.mark.parametrize("gap", [1, 2, 3])
def test_room_closes_oldest_first_one_a_cycle(gap):
    buffer = CombiningBuffer()
    entries = fill(buffer, [8 * k + 7 for k in range(ENTRIES - 2)], gap)
    taken_at = buffer.cycle - gap
    while any(entry.open for entry in entries):
        assert len(buffer.step()) <= 1
    room = [entry for entry in entries if entry.closed_by == "room"]
    assert room and room == entries[-len(room):]
    assert [entry.closed_at for entry in room] == list(range(room[0].closed_at, room[0].closed_at + len(room)))
    assert room[0].closed_at >= taken_at + 2


class NewestFirst(CombiningBuffer):

    def oldest_open(self):
        candidates = [entry for entry in self.entries if entry.open]
        return max(candidates, key=lambda entry: entry.opened) if candidates else None


def probe_under_pressure(buffer, position, delay=7):
    lines = [8 * k + 7 for k in range(ENTRIES - 2)]
    lines[position] = 0x200
    for line in lines:
        buffer.step(short_piece(line, first=0, length=32) if line == 0x200 else short_piece(line))
    for _ in range(delay - 1):
        buffer.step()
    probe = buffer.latest[0x200]
    buffer.step(short_piece(0x200, first=32, length=32))
    return probe


@pytest.mark.parametrize("position", [7, 11])
def test_late_line_keeps_its_merge_under_room_pressure(position):
    assert probe_under_pressure(CombiningBuffer(), position).closed_by == "complete"
    assert probe_under_pressure(NewestFirst(), position).closed_by == "room"


def test_room_skips_the_oldest_line_while_it_merges():
    buffer = CombiningBuffer()
    lines = [8 * k + 7 for k in range(ENTRIES - 2)]
    entries = fill(buffer, lines, 1)
    buffer.step()
    closed = buffer.step(short_piece(lines[0], first=16))
    assert closed == []
    assert entries[0].open and entries[0].pieces == 2
    assert buffer.step() == [entries[0]]


def test_youngest_of_n_open_stays_open_n_cycles():
    for gap in (1, 2):
        buffer = CombiningBuffer()
        entries = fill(buffer, [8 * k + 3 for k in range(ENTRIES - 2)], gap)
        taken_at = buffer.cycle - gap
        open_lines = sum(entry.open for entry in entries)
        while entries[-1].open:
            buffer.step()
        assert entries[-1].closed_by == "room"
        assert entries[-1].closed_at - taken_at >= open_lines
