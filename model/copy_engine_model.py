from collections import deque
from dataclasses import dataclass, field

BEAT_BYTES = 32
CHUNK_BEATS = 16
MAX_BEATS = 4096
ADDRESS_MASK = (1 << 35) - 1
FLITS_PER_BEAT = 4
QUEUES = 8
QUEUE_DEPTH = 32
LINKS = 4
RECORDS_PER_LINK = 4
ALL_LINKS = (1 << LINKS) - 1       # LINK_ENABLE after a core reset
CREDITS = 64

IDLE = 0
OPEN = 1
DONE = 2


def field_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# DESCRIPTOR

@dataclass(frozen=True)
class Descriptor:
    source: int          # beat address
    destination: int     # beat address
    beats: int           # 1 to 4096
    endpoint: int
    transfer_id: int
    generation: int

    def __post_init__(self):
        if not 1 <= self.beats <= MAX_BEATS:
            raise ValueError(f"length of {self.beats} beats is out of range")
        if not 0 <= self.source <= ADDRESS_MASK or not 0 <= self.destination <= ADDRESS_MASK:
            raise ValueError("beat address wider than 35 bits")
        if not 0 <= self.endpoint < 16 or not 0 <= self.transfer_id < 64 or self.generation not in (0, 1):
            raise ValueError("endpoint, transfer id or generation out of range")

    def encode(self):
        return (self.source
                | self.destination << 35
                | (self.beats - 1) << 70
                | self.endpoint << 82
                | self.transfer_id << 86
                | self.generation << 92)

    @classmethod
    def decode(cls, word):
        return cls(source=field_bits(word, 0, 35),
                   destination=field_bits(word, 35, 35),
                   beats=field_bits(word, 70, 12) + 1,
                   endpoint=field_bits(word, 82, 4),
                   transfer_id=field_bits(word, 86, 6),
                   generation=field_bits(word, 92, 1))

    @property
    def row(self):
        return self.generation << 6 | self.transfer_id


# CHUNKING

@dataclass(frozen=True)
class Chunk:
    index: int
    source: int
    destination: int
    beats: int
    last: bool

    @property
    def flits(self):
        return FLITS_PER_BEAT * self.beats + 2


def chunk_count(beats):
    return (beats + CHUNK_BEATS - 1) // CHUNK_BEATS


def chunks(descriptor):
    count = chunk_count(descriptor.beats)
    result = []
    for index in range(count):
        offset = CHUNK_BEATS * index
        result.append(Chunk(index=index,
                            source=(descriptor.source + offset) & ADDRESS_MASK,
                            destination=(descriptor.destination + offset) & ADDRESS_MASK,
                            beats=min(CHUNK_BEATS, descriptor.beats - offset),
                            last=index == count - 1))
    return result


def read_bursts(chunk):
    """Beat address and beat count of every AXI read of a chunk, in issue order."""
    bursts = []
    offset = 0
    while offset < chunk.beats:
        address = (chunk.source + offset) & ADDRESS_MASK
        crosses_page = (address << 5) & 0xFFF == 0xFE0
        if chunk.beats - offset >= 2 and not crosses_page:
            bursts.append((address, 2))
        else:
            bursts.append((address, 1))
            if chunk.beats - offset >= 2:
                bursts.append(((address + 1) & ADDRESS_MASK, 1))
        offset += 2
    return bursts


# DESCRIPTOR SERVICE

class DescriptorQueues:
    def __init__(self, last_read):
        self.entries = [deque() for _ in range(QUEUES)]
        self.last_read = last_read

    def take(self, queue, descriptor):
        """A descriptor offered at the port; returns False when its queue is full."""
        if len(self.entries[queue]) == QUEUE_DEPTH:
            return False
        self.entries[queue].append(descriptor)
        return True

    def read(self):
        """The next read of dsc_sched: the first non-empty queue after the one read last."""
        for step in range(1, QUEUES + 1):
            queue = (self.last_read + step) % QUEUES
            if self.entries[queue]:
                self.last_read = queue
                return queue, self.entries[queue].popleft()
        return None


def enabled_links(link_enable):
    return [link for link in range(LINKS) if link_enable >> link & 1]


# A queue gives up the descriptors whose chunks were all chosen and those the pipeline holds. When the waiting
# request is the last chunk of its descriptor, one descriptor sits in the chunk cut and one is read ahead behind it.
# Only the enabled links take chunks, four records each, and with every bit clear no chunk is chosen.
def stopped_take_limit(chunks_per_descriptor, link_enable=ALL_LINKS):
    """Most descriptors that one queue takes while no link is eligible, all with the same chunk count."""
    records = len(enabled_links(link_enable)) * RECORDS_PER_LINK
    held = [(records - chunks_per_descriptor + 1) // chunks_per_descriptor + 3]
    if chunks_per_descriptor > 1:
        held.append(records // chunks_per_descriptor + 2)
    return QUEUE_DEPTH + max(held)


# LINK CHOICE

@dataclass
class Record:
    chunk: Chunk
    end: int                    # flit end count, numbered from 1 after each flush of the TX FIFO
    due: bool = True            # header not yet sent since the last flush
    sent_before: bool = False


class LinkSelect:
    """Choice of a link for each chunk, with the resend lists and the LINK_ENABLE bits."""

    def __init__(self, link_enable=ALL_LINKS, last_winner=LINKS - 1):
        self.link_enable = link_enable
        self.last_winner = last_winner
        self.debited = [0] * LINKS
        self.acked = [0] * LINKS
        self.weight = [0] * LINKS
        self.records = [deque() for _ in range(LINKS)]
        self.first_sent = [0] * LINKS      # TX_CHUNKS0 to TX_CHUNKS3

    def view(self, link):
        return CREDITS + self.acked[link] - self.debited[link]

    def eligible(self, link, tx_room=True):
        return bool(self.link_enable >> link & 1) and len(self.records[link]) < RECORDS_PER_LINK and tx_room

    def choose(self, chunk, tx_room=(True,) * LINKS):
        """The link chosen for a chunk, or None while no link is eligible and the request waits."""
        order = [(self.last_winner + step) % LINKS for step in range(1, LINKS + 1)]
        candidates = [link for link in order if self.eligible(link, tx_room[link])]
        if not candidates:
            return None
        link = max(candidates, key=lambda candidate: self.view(candidate) - self.weight[candidate])
        self.debited[link] += chunk.flits
        end = self.records[link][-1].end + chunk.flits if self.records[link] else self.debited[link]
        self.records[link].append(Record(chunk, end))
        self.last_winner = link
        return link

    def write_link_enable(self, value):
        """Chunks that each link whose bit the write clears may still send for the first time."""
        cleared = self.link_enable & ~value
        self.link_enable = value & ALL_LINKS
        return {link: sum(not record.sent_before for record in self.records[link]) for link in enabled_links(cleared)}

    def send(self, link):
        """The next header due on a link, in list order; returns the chunk and whether it is sent for the first time."""
        for record in self.records[link]:
            if record.due:
                first = not record.sent_before
                record.due = False
                record.sent_before = True
                self.first_sent[link] += first
                return record.chunk, first
        return None, False

    def credit(self, link, flits=1):
        self.acked[link] += flits
        while self.records[link] and self.records[link][0].end <= self.acked[link]:
            self.records[link].popleft()

    def retrain(self, link):
        """The records stay on the list and are sent again in order, numbered from the flush."""
        self.debited[link] = 0
        self.acked[link] = 0
        end = 0
        for record in self.records[link]:
            end += record.chunk.flits
            record.end = end
            record.due = True


# FLIT ENCODINGS

def header_word(descriptor, chunk):
    return (chunk.destination
            | descriptor.endpoint << 35
            | descriptor.transfer_id << 39
            | descriptor.generation << 45
            | chunk.index << 46
            | int(chunk.last) << 54
            | (chunk.beats - 1) << 55)


@dataclass(frozen=True)
class Header:
    destination: int
    endpoint: int
    transfer_id: int
    generation: int
    index: int
    last: bool
    beats: int
    cut: bool

    @property
    def row(self):
        return self.generation << 6 | self.transfer_id

    @property
    def bitmap_row(self):
        return self.transfer_id << 2 | self.index >> 6

    @property
    def bitmap_bit(self):
        return self.index & 63


def decode_header(word):
    return Header(destination=field_bits(word, 0, 35),
                  endpoint=field_bits(word, 35, 4),
                  transfer_id=field_bits(word, 39, 6),
                  generation=field_bits(word, 45, 1),
                  index=field_bits(word, 46, 8),
                  last=bool(field_bits(word, 54, 1)),
                  beats=field_bits(word, 55, 4) + 1,
                  cut=bool(field_bits(word, 63, 1)))


def status_word(poison):
    return int(bool(poison))


def completion_word(transfer_id, generation, read_error, write_error, chunk_total):
    return (transfer_id
            | generation << 6
            | int(bool(read_error)) << 7
            | int(bool(write_error)) << 8
            | (chunk_total - 1) << 9)


def in_range(address, limits):
    return any(low <= address < high for low, high in limits)


def expected_poison(chunk, read_error_ranges):
    return any(in_range(((chunk.source + beat) & ADDRESS_MASK) << 5, read_error_ranges)
               for beat in range(chunk.beats))


def expected_completion(descriptor, read_error_ranges=(), write_error_ranges=()):
    parts = chunks(descriptor)
    read_error = any(expected_poison(chunk, read_error_ranges) for chunk in parts)
    write_error = any(in_range(((chunk.destination + beat) & ADDRESS_MASK) << 5, write_error_ranges)
                      for chunk in parts for beat in range(chunk.beats))
    return completion_word(descriptor.transfer_id, descriptor.generation, read_error, write_error, len(parts))


# RECEIVE DECISIONS

@dataclass
class TableRow:
    state: int = IDLE
    count: int = 0
    last_index: int = 0
    last_known: bool = False
    read_error: bool = False
    write_error: bool = False

    def encode(self):
        return (self.state
                | self.count << 2
                | self.last_index << 11
                | int(self.last_known) << 19
                | int(self.read_error) << 20
                | int(self.write_error) << 21)


def done_rows():
    return [TableRow(state=DONE) for _ in range(128)]


# Every row comes out of a core reset done, power-on included, and takes headers only once it is retired.
@dataclass
class Receiver:
    bitmap: list = field(default_factory=lambda: [0] * 256)
    table: list = field(default_factory=done_rows)
    completions: list = field(default_factory=list)
    open_chunks: dict = field(default_factory=dict)    # link: header of the accepted chunk still arriving

    def reset(self):
        self.bitmap = [0] * 256
        self.table = done_rows()
        self.open_chunks = {}

    def bit(self, header):
        return self.bitmap[header.bitmap_row] >> header.bitmap_bit & 1

    def header(self, word):
        """Accept or drop a header flit; returns True when the chunk is accepted."""
        header = decode_header(word)
        if header.cut:
            raise ValueError("a cut marker is not a header")
        row = self.table[header.row]
        if row.state == DONE:
            return False
        if row.state == OPEN and self.bit(header):
            return False
        row.state = OPEN
        self.bitmap[header.bitmap_row] |= 1 << header.bitmap_bit
        if header.last:
            row.last_index = header.index
            row.last_known = True
        return True

    def abort(self, word):
        header = decode_header(word)
        self.bitmap[header.bitmap_row] &= ~(1 << header.bitmap_bit)

    def head_flit(self, link, word):
        """A head flit on a link ends the chunk open there; returns the decision, or None for a cut marker."""
        if link in self.open_chunks:
            self.abort(self.open_chunks.pop(link))
        if decode_header(word).cut:
            return None
        accepted = self.header(word)
        if accepted:
            self.open_chunks[link] = word
        return accepted

    def status_flit(self, link, poison, write_error=False):
        """The last flit of the open chunk on a link, with its write responses in."""
        return self.chunk_written(self.open_chunks.pop(link), poison, write_error)

    def chunk_written(self, word, poison, write_error):
        """Count a chunk whose status flit and write responses are in; returns a completion word or None."""
        header = decode_header(word)
        row = self.table[header.row]
        if row.state != OPEN:
            raise ValueError(f"chunk counted in a row in state {row.state}")
        row.count += 1
        row.read_error |= bool(poison)
        row.write_error |= bool(write_error)
        if not row.last_known or row.count != row.last_index + 1:
            return None
        for quarter in range(4):
            self.bitmap[header.transfer_id << 2 | quarter] = 0
        row.state = DONE
        word = completion_word(header.transfer_id, header.generation, row.read_error, row.write_error, row.count)
        self.completions.append(word)
        return word

    def retire(self, transfer_id, generation):
        self.table[generation << 6 | transfer_id] = TableRow()
        for quarter in range(4):
            self.bitmap[transfer_id << 2 | quarter] = 0
        for link, word in list(self.open_chunks.items()):
            if decode_header(word).row == generation << 6 | transfer_id:
                del self.open_chunks[link]
