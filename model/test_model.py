from pathlib import Path

import pytest

from copy_engine_model import (ALL_LINKS, DONE, IDLE, OPEN, QUEUE_DEPTH, RECORDS_PER_LINK, Descriptor,
                               DescriptorQueues, LinkSelect, Receiver, TableRow, chunk_count, chunks, completion_word,
                               decode_header, expected_completion, header_word, read_bursts, stopped_take_limit)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def hex_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def sample(beats=33, transfer_id=9, generation=1):
    return Descriptor(source=0x1234567, destination=0x7654321, beats=beats, endpoint=0xA,
                      transfer_id=transfer_id, generation=generation)


def test_descriptor_fields():
    word = sample().encode()
    assert word & (1 << 35) - 1 == 0x1234567
    assert word >> 35 & (1 << 35) - 1 == 0x7654321
    assert word >> 70 & 0xFFF == 32
    assert word >> 82 & 0xF == 0xA
    assert word >> 86 & 0x3F == 9
    assert word >> 92 == 1
    assert Descriptor.decode(word) == sample()


def test_chunking_short_last_chunk():
    parts = chunks(sample())
    assert [part.beats for part in parts] == [16, 16, 1]
    assert [part.last for part in parts] == [False, False, True]
    assert parts[2].source == 0x1234567 + 32
    assert parts[2].destination == 0x7654321 + 32
    assert parts[2].flits == 6
    assert len(chunks(sample(beats=4096))) == 256


def test_header_word():
    word = header_word(sample(), chunks(sample())[1])
    assert word == (0x7654321 + 16) | 0xA << 35 | 9 << 39 | 1 << 45 | 1 << 46 | 0 << 54 | 15 << 55
    header = decode_header(word)
    assert header.index == 1 and header.beats == 16 and not header.last and not header.cut
    assert word >> 59 == 0


def test_reads_split_at_page_end():
    descriptor = Descriptor(source=0xFE0 >> 5, destination=0, beats=5, endpoint=0, transfer_id=0, generation=0)
    assert read_bursts(chunks(descriptor)[0]) == [(0x7F, 1), (0x80, 1), (0x81, 2), (0x83, 1)]


def test_queues_read_in_round_robin():
    queues = DescriptorQueues(last_read=7)
    for queue, name in [(5, "a"), (2, "b"), (5, "c"), (7, "d"), (2, "e")]:
        assert queues.take(queue, name)
    assert [queues.read() for _ in range(3)] == [(2, "b"), (5, "a"), (7, "d")]
    assert queues.take(6, "f")
    assert [queues.read() for _ in range(4)] == [(2, "e"), (5, "c"), (6, "f"), None]
    assert all(queues.take(3, n) for n in range(QUEUE_DEPTH))
    assert not queues.take(3, "full")
    assert queues.read() == (3, 0)
    assert queues.take(3, "room again")


def test_take_limit_with_the_links_stopped():
    assert stopped_take_limit(1) == 32 + 16 + 3
    assert stopped_take_limit(3) == 39
    assert stopped_take_limit(16) == 32 + 1 + 2
    words = hex_words(CASES / "limits_descriptors.hex")[4:48]
    full_queue = [Descriptor.decode(word & (1 << 128) - 1) for word in words]
    assert {word >> 128 for word in words} == {5}
    assert {chunk_count(descriptor.beats) for descriptor in full_queue} == {3}
    assert len(full_queue) > stopped_take_limit(3)


def test_take_limit_with_fewer_links():
    assert stopped_take_limit(3, ALL_LINKS) == stopped_take_limit(3) == 39
    assert stopped_take_limit(3, 0b0111) == 32 + 4 + 2
    assert stopped_take_limit(1, 0b0010) == 32 + 4 + 3
    assert stopped_take_limit(1, 0) == 32 + 3
    assert stopped_take_limit(3, 0) == 32 + 2
    words = hex_words(CASES / "link_enable_descriptors.hex")
    queue_six = [Descriptor.decode(word & (1 << 128) - 1) for word in words if word >> 128 == 6]
    single = [descriptor for descriptor in queue_six if chunk_count(descriptor.beats) == 1]
    assert len(single) > stopped_take_limit(1, 0)


def one_beat_chunks(count):
    return [chunks(sample(beats=1, transfer_id=n))[0] for n in range(count)]


def test_choice_rotates_on_equal_credit_with_every_link_enabled():
    select = LinkSelect()
    links = []
    for chunk in one_beat_chunks(8):
        links.append(select.choose(chunk))
        select.send(links[-1])
        select.credit(links[-1], chunk.flits)
    assert links == [0, 1, 2, 3, 0, 1, 2, 3]


def test_disabled_link_is_not_eligible():
    select = LinkSelect(link_enable=0b1011)
    assert not select.eligible(2)
    assert all(select.eligible(link) for link in (0, 1, 3))
    links = []
    for chunk in one_beat_chunks(6):
        links.append(select.choose(chunk))
        select.send(links[-1])
        select.credit(links[-1], chunk.flits)
    assert links == [0, 1, 3, 0, 1, 3]


def test_every_bit_clear_stops_the_choice_until_one_is_set():
    select = LinkSelect(link_enable=0)
    waiting = one_beat_chunks(1)[0]
    assert select.choose(waiting) is None
    select.write_link_enable(0b0100)
    assert select.choose(waiting) == 2


def test_at_most_four_new_chunks_after_a_disable():
    select = LinkSelect()
    parts = one_beat_chunks(12)
    for chunk in parts[:4]:
        assert select.choose(chunk, tx_room=(False, True, False, False)) == 1
    assert select.send(1) == (parts[0], True)
    assert not select.eligible(1)
    allowed = select.write_link_enable(0b1101)
    assert allowed == {1: 3}
    for chunk in parts[4:]:
        assert select.choose(chunk) != 1
    assert len(select.records[1]) == RECORDS_PER_LINK

    # a retrain resends the first and sends the other three, and only those count as new
    select.retrain(1)
    sent = [select.send(1) for _ in range(4)]
    assert sent == [(parts[0], False)] + [(chunk, True) for chunk in parts[1:4]]
    assert select.send(1) == (None, False)
    assert select.first_sent[1] == 1 + allowed[1]
    assert allowed[1] <= RECORDS_PER_LINK
    for chunk in parts[:4]:
        select.credit(1, chunk.flits)
    assert not select.records[1]
    assert not select.eligible(1)
    select.write_link_enable(ALL_LINKS)
    assert select.eligible(1)


def test_duplicate_abort_and_late_resend():
    receiver = Receiver()
    descriptor = sample(beats=32)
    receiver.retire(9, 1)
    first, second = [header_word(descriptor, part) for part in chunks(descriptor)]
    assert receiver.header(first)
    assert not receiver.header(first)
    receiver.abort(first)
    assert receiver.header(first)
    assert receiver.chunk_written(first, poison=False, write_error=False) is None
    assert receiver.header(second)
    word = receiver.chunk_written(second, poison=True, write_error=False)
    assert word == completion_word(9, 1, True, False, 2)
    assert receiver.table[descriptor.row].state == DONE
    assert receiver.bitmap[9 << 2] == 0
    assert not receiver.header(second)


def test_generations_and_retire():
    receiver = Receiver()
    old = sample(beats=16, generation=0)
    new = sample(beats=16, generation=1)
    old_header = header_word(old, chunks(old)[0])
    new_header = header_word(new, chunks(new)[0])
    receiver.retire(9, 0)
    receiver.retire(9, 1)
    assert receiver.header(old_header)
    receiver.chunk_written(old_header, poison=False, write_error=False)
    assert receiver.header(new_header)
    receiver.chunk_written(new_header, poison=False, write_error=True)
    assert not receiver.header(old_header)
    receiver.retire(9, 0)
    assert receiver.table[old.row].state == IDLE
    assert receiver.header(old_header)
    assert receiver.table[old.row].state == OPEN
    assert receiver.completions == [completion_word(9, 0, False, False, 1), completion_word(9, 1, False, True, 1)]


def test_retire_closes_a_chunk_left_open():
    receiver = Receiver()
    descriptor = sample(beats=32)
    receiver.retire(9, 1)
    first, second = [header_word(descriptor, part) for part in chunks(descriptor)]
    assert receiver.head_flit(0, first)
    receiver.retire(9, 1)
    assert receiver.head_flit(1, first)
    assert receiver.status_flit(1, poison=False) is None
    assert receiver.head_flit(0, first) is False
    assert receiver.table[descriptor.row].count == 1
    assert receiver.head_flit(0, second)
    assert receiver.status_flit(0, poison=False) == completion_word(9, 1, False, False, 2)
    assert len(receiver.completions) == 1


def test_copy_after_the_last_count_is_dropped():
    receiver = Receiver()
    descriptor = sample(beats=16)
    receiver.retire(9, 1)
    word = header_word(descriptor, chunks(descriptor)[0])
    assert receiver.head_flit(0, word)
    assert receiver.status_flit(0, poison=False) is not None
    assert receiver.head_flit(1, word) is False
    assert receiver.head_flit(1, word | 1 << 63) is None
    assert receiver.table[descriptor.row].state == DONE


def test_rows_done_after_reset_until_retired():
    receiver = Receiver()
    descriptor = sample(beats=48)
    words = [header_word(descriptor, part) for part in chunks(descriptor)]
    assert all(row.state == DONE for row in receiver.table)
    assert receiver.head_flit(0, words[0]) is False
    receiver.retire(9, 1)
    assert receiver.head_flit(0, words[0])
    receiver.reset()
    assert receiver.head_flit(1, words[1]) is False
    assert receiver.head_flit(1, words[2]) is False
    assert receiver.table[descriptor.row].state == DONE
    receiver.retire(9, 1)
    for link, word in enumerate(words):
        assert receiver.head_flit(link, word)
    results = [receiver.status_flit(link, poison=False) for link in range(3)]
    assert results == [None, None, completion_word(9, 1, False, False, 3)]


def test_table_row_encoding():
    row = TableRow(state=OPEN, count=256, last_index=255, last_known=True, read_error=True, write_error=False)
    assert row.encode() == 1 | 256 << 2 | 255 << 11 | 1 << 19 | 1 << 20


def test_completion_flags_from_error_ranges():
    descriptor = sample(beats=40)
    source_byte = descriptor.source << 5
    word = expected_completion(descriptor, read_error_ranges=[(source_byte + 32 * 39, source_byte + 32 * 40)])
    assert word == completion_word(9, 1, True, False, 3)


@pytest.mark.parametrize("name", ["workload", "retrain", "backtoback", "core_reset", "lnk_reset", "ring_reset",
                                  "limits", "errors", "ring", "select", "link_enable", "reset_cases", "scan_clock"])
def test_case_files_match_model(name):
    descriptors = [Descriptor.decode(word & (1 << 128) - 1) for word in hex_words(CASES / f"{name}_descriptors.hex")]
    expected = [header_word(descriptor, part) for descriptor in descriptors for part in chunks(descriptor)]
    assert hex_words(CASES / f"{name}_headers.hex") == expected
    destinations = [(d.destination, d.destination + d.beats) for d in descriptors]
    for (low, high), (other_low, _) in zip(sorted(destinations), sorted(destinations)[1:]):
        assert high <= other_low


def test_link_enable_cases_appended_to_select():
    words = [word for name in ("select", "link_enable") for word in hex_words(CASES / f"{name}_descriptors.hex")]
    descriptors = [Descriptor.decode(word & (1 << 128) - 1) for word in words]
    for key in (lambda d: (d.source, d.source + d.beats), lambda d: (d.destination, d.destination + d.beats)):
        spans = sorted(key(descriptor) for descriptor in descriptors)
        for (_, high), (other_low, _) in zip(spans, spans[1:]):
            assert high <= other_low
    assert len(descriptors) <= 256
    assert sum(chunk_count(descriptor.beats) for descriptor in descriptors) <= 4096
