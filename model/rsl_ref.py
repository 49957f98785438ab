from collections import deque
from dataclasses import dataclass, field

PORTS = 4
SEGMENTS = 256
GROUPS = 256
CHANNELS = 8
LINE_BYTES = 64
LINE_MASK = (1 << 34) - 1
OFFSET_MASK = (1 << 40) - 1
OFFSET_LIMIT = 1 << 28
SIZE_MASK = (1 << 28) - 1
MAX_LENGTH = 4096
MAX_PIECES = 127
COUNT_MASK = (1 << 22) - 1
DROP_LIMIT = (1 << 32) - 1
OUTSTANDING_LIMIT = 32
ALL_ENABLES = (1 << LINE_BYTES) - 1
ENTRIES = 14
ROOM_RESERVE = 3
IDLE_LIMIT = 16

OKAY = "OKAY"
ERROR = "ERROR"

PENDING = "pending"
OPTIONAL = "optional"
WRITTEN = "written"
DISCARDED = "discarded"


class ModelError(Exception):
    pass


class IllegalLine(ModelError):
    pass


class AmbiguousLine(ModelError):
    pass


class ProtocolError(ModelError):
    pass


@dataclass
class Segment:
    base: int = 0
    size: int = 0
    write: bool = False
    valid: bool = False

    def low_word(self):
        return self.base & 0xFFFF_FFFF

    def high_word(self):
        return (self.base >> 32) | (self.size << 2) | (int(self.write) << 30) | (int(self.valid) << 31)


@dataclass
class GroupRow:
    count: int = 0
    target: int = 0
    armed: bool = False


@dataclass(eq=False)
class Piece:
    port: int
    store: int
    line: int
    group: int
    values: dict
    state: str = PENDING


@dataclass(eq=False)
class Store:
    number: int
    port: int
    segment: int
    offset: int
    length: int
    group: int
    pieces: list = field(default_factory=list)


@dataclass(eq=False)
class LineWrite:
    channel: int
    line: int
    group: int
    enables: int
    data: bytes
    port: int
    pieces: list


@dataclass(eq=False)
class Entry:
    line: int
    group: int
    opened: int
    values: dict = field(default_factory=dict)
    pieces: int = 0
    open: bool = True
    idle: int = 0
    closed_by: str = ""
    closed_at: int = -1


class CombiningBuffer:
    """One port's line writes from their first piece to their transfer, a core cycle at a time."""

    def __init__(self, entries=ENTRIES):
        self.size = entries
        self.entries = []
        self.latest = {}
        self.short = False
        self.cycle = 0
        self.opened = 0

    def free_count(self):
        return self.size - len(self.entries)

    def oldest_open(self):
        candidates = [entry for entry in self.entries if entry.open]
        return min(candidates, key=lambda entry: entry.opened) if candidates else None

    def target(self, line, group):
        entry = self.latest.get(line)
        if entry is not None and entry.open and entry.group == group:
            return entry
        return None

    def step(self, piece=None):
        """Advance one core cycle, with piece (line, group, values) at the merge stage, and return what closed."""
        free_before = self.free_count()
        merged = None
        if piece is not None:
            line, group, values = piece
            merged = self.target(line, group)

        closing = []
        if merged is not None:
            merged.values.update(values)
            merged.pieces += 1
            if enables_of(merged.values) == ALL_ENABLES or merged.pieces == MAX_PIECES:
                closing.append((merged, "complete"))
        for entry in self.entries:
            if entry.open and entry is not merged and entry.idle == IDLE_LIMIT - 1:
                closing.append((entry, "idle"))
        if self.short:
            oldest = self.oldest_open()
            if oldest is not None and oldest is not merged and all(oldest is not entry for entry, _ in closing):
                closing.append((oldest, "room"))

        for entry in self.entries:
            if entry.open and entry is not merged:
                entry.idle += 1
        for entry, rule in closing:
            entry.open = False
            entry.closed_by = rule
            entry.closed_at = self.cycle

        if piece is not None and merged is None:
            if free_before == 0:
                raise ModelError("a piece found no free entry")
            entry = Entry(line, group, self.opened, dict(values), 1)
            entry.open = enables_of(values) != ALL_ENABLES
            if not entry.open:
                entry.closed_by = "complete"
                entry.closed_at = self.cycle
            self.opened += 1
            self.entries.append(entry)
            self.latest[line] = entry
            merged = entry
        if merged is not None:
            merged.idle = 0

        self.short = free_before < ROOM_RESERVE
        self.cycle += 1
        return [entry for entry, _ in closing]

    def transfer(self, entry):
        if entry.open:
            raise ModelError("an open line write cannot leave")
        self.entries.remove(entry)
        if self.latest.get(entry.line) is entry:
            del self.latest[entry.line]


def piece_count(offset, length):
    return ((offset + length - 1) >> 6) - (offset >> 6) + 1


def line_bytes(data):
    if isinstance(data, int):
        return data.to_bytes(LINE_BYTES, "little")
    data = bytes(data)
    if len(data) != LINE_BYTES:
        raise ValueError("a line holds 64 bytes")
    return data


def merge(pieces):
    values = {}
    for piece in pieces:
        values.update(piece.values)
    return values


def enables_of(values):
    mask = 0
    for index in values:
        mask |= 1 << index
    return mask


class Model:

    def __init__(self):
        self.tables = [[Segment() for _ in range(SEGMENTS)] for _ in range(PORTS)]
        self.drops = [0] * PORTS
        self.rows = [GroupRow() for _ in range(GROUPS)]
        self.staging = 0
        self.clearing = False
        self.stores = []
        self.pending = [[] for _ in range(PORTS)]
        self.outstanding = [deque() for _ in range(CHANNELS)]
        self.notifications = []
        self.memory = {}
        self.history = {}

    # segment check and pieces

    def passes(self, port, segment, offset, length):
        entry = self.tables[port][segment]
        if not (entry.valid and entry.write):
            return False
        if length < 1 or length > MAX_LENGTH:
            return False
        if offset >= OFFSET_LIMIT:
            return False
        return offset + length <= entry.size

    def store(self, port, segment, offset, length, group, data=None):
        if not (0 <= port < PORTS and 0 <= segment < SEGMENTS and 0 <= group < GROUPS):
            raise ValueError("port, segment or group out of range")
        if not (0 <= offset <= OFFSET_MASK and 0 <= length < 1 << 13):
            raise ValueError("offset or length does not fit its head field")
        if not self.passes(port, segment, offset, length):
            self.drops[port] = min(self.drops[port] + 1, DROP_LIMIT)
            return None

        data = bytes(data or b"")
        if len(data) != length:
            raise ValueError("store data must hold exactly its length in bytes")

        base = self.tables[port][segment].base
        record = Store(len(self.stores), port, segment, offset, length, group)
        pieces = {}
        for index, value in enumerate(data):
            position = offset + index
            line = (base + (position >> 6)) & LINE_MASK
            piece = pieces.get(line)
            if piece is None:
                piece = Piece(port, record.number, line, group, {})
                pieces[line] = piece
                record.pieces.append(piece)
            piece.values[position & 63] = value

        for piece in record.pieces:
            self.pending[port].append(piece)
            for index, value in piece.values.items():
                address = piece.line * LINE_BYTES + index
                self.history.setdefault(address, {}).setdefault(port, []).append((piece, value))
        self.stores.append(record)
        return record

    # line writes

    def candidates(self, line, group, enables, data):
        found = []
        for port in range(PORTS):
            run = [piece for piece in self.pending[port] if piece.line == line]
            for start in range(len(run)):
                if any(piece.state != OPTIONAL for piece in run[:start]):
                    break
                values = {}
                for count in range(1, min(MAX_PIECES, len(run) - start) + 1):
                    piece = run[start + count - 1]
                    if piece.group != group:
                        break
                    values.update(piece.values)
                    if enables_of(values) != enables:
                        continue
                    if all(data[index] == value for index, value in values.items()):
                        found.append((port, run[:start], run[start:start + count]))
        return found

    def line(self, channel, line, group, enables, data):
        data = line_bytes(data)
        if line & 7 != channel:
            raise IllegalLine(f"line {line:#x} on channel {channel}")
        if len(self.outstanding[channel]) >= OUTSTANDING_LIMIT:
            raise ProtocolError(f"channel {channel} offered a line with {OUTSTANDING_LIMIT} outstanding")

        found = self.candidates(line, group, enables, data)
        if not found:
            raise IllegalLine(f"line {line:#x} group {group} matches no legal merge of pending pieces")
        if len(found) > 1:
            raise AmbiguousLine(f"line {line:#x} group {group} matches {len(found)} merges")

        port, skipped, taken = found[0]
        return self.write(channel, line, group, enables, data, port, skipped, taken)

    def write(self, channel, line, group, enables, data, port, skipped, taken):
        for piece in skipped:
            piece.state = DISCARDED
        for piece in taken:
            piece.state = WRITTEN
        used = set(map(id, skipped + taken))
        self.pending[port] = [piece for piece in self.pending[port] if id(piece) not in used]

        for index in range(LINE_BYTES):
            if enables >> index & 1:
                self.memory[line * LINE_BYTES + index] = data[index]

        record = LineWrite(channel, line, group, enables, data, port, taken)
        self.outstanding[channel].append(record)
        return record

    def ack(self, channel):
        if not self.outstanding[channel]:
            raise ProtocolError(f"acknowledgment on channel {channel} with no line outstanding")
        record = self.outstanding[channel].popleft()
        row = self.rows[record.group]
        row.count = (row.count + len(record.pieces)) & COUNT_MASK
        return self.check_target(record.group)

    def check_target(self, group):
        row = self.rows[group]
        if row.armed and row.count >= row.target:
            row.armed = False
            self.notifications.append(group)
            return [group]
        return []

    def proposed_lines(self, port):
        runs = {}
        for piece in self.pending[port]:
            if piece.state != PENDING:
                continue
            current = runs.setdefault(piece.line, [[]])[-1]
            if current and (current[-1].group != piece.group or len(current) == MAX_PIECES):
                current = []
                runs[piece.line].append(current)
            current.append(piece)
        return [run for line_runs in runs.values() for run in line_runs]

    def drain(self):
        """Write and acknowledge every pending piece in maximal legal merges, and drop the optional ones."""
        written = []
        for port in range(PORTS):
            for piece in self.pending[port]:
                if piece.state == OPTIONAL:
                    piece.state = DISCARDED
            self.pending[port] = [piece for piece in self.pending[port] if piece.state == PENDING]
            for run in self.proposed_lines(port):
                values = merge(run)
                data = bytearray(LINE_BYTES)
                for index, value in values.items():
                    data[index] = value
                line = run[0].line
                written.append(self.write(line & 7, line, run[0].group, enables_of(values), bytes(data), port, [], run))

        for channel in range(CHANNELS):
            while self.outstanding[channel]:
                self.ack(channel)
        return written

    # expected results

    def legal_values(self, address):
        writes = self.history.get(address, {})
        values = set()
        certain = False
        for entries in writes.values():
            live = [(piece, value) for piece, value in entries if piece.state != DISCARDED]
            last = None
            for position, (piece, value) in enumerate(live):
                if piece.state in (PENDING, WRITTEN):
                    last = position
            if last is not None:
                certain = True
                values.add(live[last][1])
                live = live[last + 1:]
            values.update(value for piece, value in live if piece.state == OPTIONAL)
        if not certain:
            values.add(None)
        return values

    def legal_image(self):
        return {address: self.legal_values(address) for address in self.history}

    def image_errors(self, image):
        errors = []
        for address in sorted(set(self.history) | set(image)):
            observed = image.get(address)
            legal = self.legal_values(address)
            if observed not in legal:
                errors.append((address, observed, legal))
        return errors

    def unwritten(self):
        return [piece for port in range(PORTS) for piece in self.pending[port] if piece.state == PENDING]

    def count(self, group):
        return self.rows[group].count

    def take_notifications(self):
        taken = self.notifications
        self.notifications = []
        return taken

    # resets

    def reset_link(self, port):
        for piece in self.pending[port]:
            piece.state = OPTIONAL

    def reset_core(self, cleared=True):
        for port in range(PORTS):
            for piece in self.pending[port]:
                piece.state = DISCARDED
            self.pending[port] = []
            self.drops[port] = 0
            self.tables[port] = [Segment() for _ in range(SEGMENTS)]
        for channel in range(CHANNELS):
            self.outstanding[channel].clear()
        self.rows = [GroupRow() for _ in range(GROUPS)]
        self.notifications = []
        self.staging = 0
        self.clearing = not cleared

    def clearing_done(self):
        self.clearing = False

    # registers

    def decode(self, address, size):
        address &= 0x3FFF
        if size != 2 or address & 3 or self.clearing:
            return None
        if address < 0x2000:
            return ("segment", address >> 11, (address >> 3) & 0xFF, address & 4)
        if address < 0x2800:
            return ("group", (address - 0x2000) >> 3, address & 4)
        if 0x3000 <= address < 0x3010:
            return ("drop", (address >> 2) & 3)
        return None

    def ahb_write(self, address, value, size=2):
        decoded = self.decode(address, size)
        if decoded is None:
            return ERROR
        value &= 0xFFFF_FFFF

        if decoded[0] == "segment":
            _, port, segment, high = decoded
            if not high:
                self.staging = value
                return OKAY
            self.tables[port][segment] = Segment(
                base=((value & 3) << 32) | self.staging,
                size=(value >> 2) & SIZE_MASK,
                write=bool(value >> 30 & 1),
                valid=bool(value >> 31 & 1),
            )
            return OKAY

        if decoded[0] == "group":
            _, group, target = decoded
            row = self.rows[group]
            if target:
                row.target = value & COUNT_MASK
                row.armed = bool(value >> 31)
            else:
                row.count = value & COUNT_MASK
            self.check_target(group)
            return OKAY

        self.drops[decoded[1]] = 0
        return OKAY

    def ahb_read(self, address, size=2):
        decoded = self.decode(address, size)
        if decoded is None:
            return ERROR, 0

        if decoded[0] == "segment":
            _, port, segment, high = decoded
            entry = self.tables[port][segment]
            return OKAY, entry.high_word() if high else entry.low_word()

        if decoded[0] == "group":
            _, group, target = decoded
            row = self.rows[group]
            if target:
                return OKAY, row.target | (int(row.armed) << 31)
            return OKAY, row.count

        return OKAY, self.drops[decoded[1]]

    # software helpers

    def set_segment(self, port, segment, base, size, write=True, valid=True):
        high = (base >> 32) & 3 | (size & SIZE_MASK) << 2 | int(write) << 30 | int(valid) << 31
        low_response = self.ahb_write(0x800 * port + 8 * segment, base & 0xFFFF_FFFF)
        high_response = self.ahb_write(0x800 * port + 8 * segment + 4, high)
        if ERROR in (low_response, high_response):
            raise ProtocolError("segment write refused")

    def arm(self, group, target):
        if self.ahb_write(0x2004 + 8 * group, (target & COUNT_MASK) | 1 << 31) == ERROR:
            raise ProtocolError("target write refused")
