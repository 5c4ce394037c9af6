"""Pembina-CSB reference model"""

import argparse
import random
import sys

SYMBOLS = 14
RBS = 273
SUBCARRIERS = 12
COMPONENTS = 2 * SUBCARRIERS
WORD_BITS = 256
ROW_WORDS = 216
GROUP_BANKS = 6
INDEX_WORDS_PER_SYMBOL = 91
INDEX_MACRO_WORDS = 128
ENTRY_BITS = 18
WIDTH_RESET = 0xE4
CTRL_RESET = 0x3

REGISTERS = {
    "CTRL": 0x00,
    "WIDTH": 0x04,
    "STATUS": 0x08,
    "DESC_ERRORS": 0x0C,
    "ING_ERRORS": 0x10,
    "ING_SYMBOLS": 0x14,
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_length(x):
    for length in range(1, 17):
        if -(1 << (length - 1)) <= x <= (1 << (length - 1)) - 1:
            return length
    raise ValueError(f"component {x} does not fit 16 bits")


def mantissa_width(width_table, mod):
    return 5 + ((width_table >> (2 * mod)) & 3)


def components(subcarriers):
    """Return I0, Q0, I1, Q1, ... from a list of (I, Q) pairs."""
    out = []
    for i_value, q_value in subcarriers:
        out.append(i_value)
        out.append(q_value)
    return out


# Compression

def compress(subcarriers, m):
    """Return the block exponent and the 24 mantissas of one RB."""
    values = components(subcarriers)
    largest = max(signed_length(x) for x in values)
    exponent = max(0, largest - m)
    low = -(1 << (m - 1))
    high = (1 << (m - 1)) - 1
    mantissas = []
    for x in values:
        if exponent == 0:
            mantissa = x
        else:
            mantissa = (x + (1 << (exponent - 1))) >> exponent
        mantissas.append(min(high, max(low, mantissa)))
    return exponent, mantissas


def expand(exponent, mantissas):
    """Return the 12 re-expanded (I, Q) pairs."""
    values = [to_signed(mantissa << exponent, 16) for mantissa in mantissas]
    return [(values[2 * i], values[2 * i + 1]) for i in range(SUBCARRIERS)]


def record_length(m):
    return 4 + COMPONENTS * m


def encode_record(exponent, mantissas, m):
    record = exponent & 0xF
    mask = (1 << m) - 1
    for k, mantissa in enumerate(mantissas):
        record |= (mantissa & mask) << (4 + k * m)
    return record


def decode_record(record, m):
    exponent = record & 0xF
    mantissas = [to_signed(record >> (4 + k * m), m) for k in range(COMPONENTS)]
    return exponent, mantissas


def rb_result(subcarriers, m):
    """Return the RB as the gather output sends it, after compression."""
    return expand(*compress(subcarriers, m))


def pack_beat_data(pairs):
    """Return gth_tdata for 12 (I, Q) pairs."""
    data = 0
    for i, (i_value, q_value) in enumerate(pairs):
        data |= ((q_value & 0xFFFF) << 16 | (i_value & 0xFFFF)) << (32 * i)
    return data


def pack_ingest_data(i_value, q_value):
    return (q_value & 0xFFFF) << 16 | (i_value & 0xFFFF)


# Storage map

def word_location(symbol, word):
    """Return (group, bank, address) of row word `word` of `symbol`."""
    group = word % 2
    j = word // 2
    return group, j % GROUP_BANKS, 18 * symbol + j // GROUP_BANKS


def index_location(symbol, rb):
    """Return (macro, address, low bit) of the index entry of an RB."""
    word = INDEX_WORDS_PER_SYMBOL * symbol + rb // 3
    return word // INDEX_MACRO_WORDS, word % INDEX_MACRO_WORDS, ENTRY_BITS * (rb % 3)


def index_entry(offset, code):
    return (code & 3) << 16 | (offset & 0xFFFF)


class Row:
    """One symbol's row as the packer writes it."""

    def __init__(self):
        self.bits = 0
        self.length = 0
        self.entries = []

    def append(self, record, m):
        self.entries.append((self.length, m - 5))
        self.bits |= record << self.length
        self.length += record_length(m)

    def words(self):
        count = (self.length + WORD_BITS - 1) // WORD_BITS
        return [(self.bits >> (WORD_BITS * w)) & ((1 << WORD_BITS) - 1) for w in range(count)]

    def committed(self, words_written):
        """Return the commit count once words 0 .. words_written-1 are written."""
        count = 0
        for offset, code in self.entries:
            end = offset + record_length(code + 5)
            if end > WORD_BITS * words_written:
                break
            count += 1
        return count


class Buffer:
    """Banks, index and commit counts of the block, as seen through its ports."""

    def __init__(self):
        self.banks = {}
        self.index = {}
        self.commit = [0] * SYMBOLS
        self.fault = [False] * SYMBOLS

    def store_symbol(self, symbol, rbs, width_table, abandoned=False):
        """Ingest a symbol; rbs holds (mod, subcarriers) for RBs 0 to 272, or for the RBs
        completed before the attempt was abandoned."""
        self.commit[symbol] = 0
        self.fault[symbol] = False
        row = Row()
        for rb, (mod, subcarriers) in enumerate(rbs):
            m = mantissa_width(width_table, mod)
            exponent, mantissas = compress(subcarriers, m)
            macro, address, low = index_location(symbol, rb)
            self.index[(macro, address, low)] = index_entry(row.length, m - 5)
            row.append(encode_record(exponent, mantissas, m), m)
        words = row.words()
        assert len(words) <= ROW_WORDS - 6, "row longer than 210 words"

        # An abandoned attempt writes its full words only, and its symbol is in fault
        if abandoned:
            assert len(rbs) < RBS
            words = words[:row.length // WORD_BITS]
            self.fault[symbol] = True
        else:
            assert len(rbs) == RBS
        for w, word in enumerate(words):
            self.banks[word_location(symbol, w)] = word
        self.commit[symbol] = row.committed(len(words))
        return row

    def lose_marker(self, symbol):
        """RB 0 of a symbol discarded for want of its marker, while ingest is enabled."""
        self.commit[symbol] = 0
        self.fault[symbol] = True

    def read_rb(self, symbol, rb):
        entry = self.index[index_location(symbol, rb)]
        offset = entry & 0xFFFF
        m = 5 + (entry >> 16)
        word = offset // WORD_BITS
        even_odd = self.banks.get(word_location(symbol, word), 0)
        even_odd |= self.banks.get(word_location(symbol, word + 1), 0) << WORD_BITS
        record = (even_odd >> (offset % WORD_BITS)) & ((1 << record_length(m)) - 1)
        return expand(*decode_record(record, m))

    def gather(self, descriptor):
        """Return the beats of one descriptor as (tuser fields, tdata, tlast)."""
        symbol = descriptor & 0xF
        first = (descriptor >> 4) & 0x1FF
        count = (descriptor >> 13) & 0x1FF
        tag = (descriptor >> 22) & 0xF
        if descriptor_is_error(descriptor):
            return [dict(error=1, symbol=symbol, rb=first, tag=tag, data=0, last=1)]
        beats = []
        for rb in range(first, first + count):
            if rb >= self.commit[symbol]:
                assert self.fault[symbol], "gather of an uncommitted RB waits"
                beats.append(dict(error=1, symbol=symbol, rb=rb, tag=tag, data=0, last=1))
                break
            data = pack_beat_data(self.read_rb(symbol, rb))
            beats.append(dict(error=0, symbol=symbol, rb=rb, tag=tag, data=data,
                              last=int(rb == first + count - 1)))
        return beats


def descriptor(symbol, first, count, tag):
    return (tag & 0xF) << 22 | (count & 0x1FF) << 13 | (first & 0x1FF) << 4 | (symbol & 0xF)


def descriptor_is_error(value):
    symbol = value & 0xF
    first = (value >> 4) & 0x1FF
    count = (value >> 13) & 0x1FF
    return count == 0 or first + count > RBS or symbol > SYMBOLS - 1


def gth_tuser(beat):
    return beat["error"] << 17 | beat["symbol"] << 13 | beat["rb"] << 4 | beat["tag"]


# Self-test

def random_rb(rng):
    scale = rng.randint(0, 15)
    pairs = []
    for _ in range(SUBCARRIERS):
        pair = []
        for _ in range(2):
            bound = 1 << scale
            pair.append(max(-32768, min(32767, rng.randint(-bound, bound - 1))))
        pairs.append(tuple(pair))
    return pairs


def self_test(seed):
    rng = random.Random(seed)

    # Check the format limits
    lengths = [record_length(m) for m in (5, 6, 7, 8)]
    assert lengths == [124, 148, 172, 196], lengths
    assert RBS * 196 <= 210 * WORD_BITS
    assert word_location(SYMBOLS - 1, 209)[2] == 251
    assert index_location(SYMBOLS - 1, RBS - 1)[0] <= 9

    # Check compression corner cases
    assert compress([(32767, -32768)] + [(0, 0)] * 11, 5)[0] == 11
    assert compress([(32767, 0)] + [(0, 0)] * 11, 5)[1][0] == 15
    assert compress([(-32768, 0)] + [(0, 0)] * 11, 5)[1][0] == -16
    assert compress([(3, -4)] + [(0, 0)] * 11, 5) == (0, [3, -4] + [0] * 22)
    assert compress([(24, 0)] + [(0, 0)] * 11, 5) == (1, [12] + [0] * 23)
    assert compress([(25, 0)] + [(0, 0)] * 11, 5) == (1, [13] + [0] * 23)
    assert compress([(-25, 0)] + [(0, 0)] * 11, 5) == (1, [-12] + [0] * 23)
    print("self-test: compression corner cases pass")

    # Store a slot and gather it back
    buffer = Buffer()
    width_table = WIDTH_RESET
    expected = {}
    for symbol in range(SYMBOLS):
        rbs = [(rng.randint(0, 3), random_rb(rng)) for _ in range(RBS)]
        row = buffer.store_symbol(symbol, rbs, width_table)
        assert buffer.commit[symbol] == RBS
        for w in range(len(row.words())):
            assert w < 210
        for rb, (mod, subcarriers) in enumerate(rbs):
            expected[(symbol, rb)] = rb_result(subcarriers, mantissa_width(width_table, mod))
    for symbol in range(SYMBOLS):
        beats = buffer.gather(descriptor(symbol, 0, RBS, symbol))
        for beat in beats:
            assert beat["data"] == pack_beat_data(expected[(symbol, beat["rb"])])
    print(f"self-test: {SYMBOLS} symbols stored and gathered back through the index")

    # Check error descriptors
    for value in (descriptor(0, 0, 0, 1), descriptor(14, 0, 1, 2), descriptor(0, 200, 74, 3)):
        beats = buffer.gather(value)
        assert len(beats) == 1 and beats[0]["error"] == 1 and beats[0]["data"] == 0
    assert not descriptor_is_error(descriptor(13, 272, 1, 0))
    assert not descriptor_is_error(descriptor(0, 0, 273, 0))
    print("self-test: error descriptors pass")

    # Check the commit count of a row cut short
    row = Row()
    for _ in range(5):
        row.append(0, 8)
    assert row.committed(3) == 3 and row.committed(4) == 5

    # Abandon symbol 3 after RB 99 at 256QAM: RBs 0 to 98 lie in full words, RB 99 ends the gather
    rbs = [(3, random_rb(rng)) for _ in range(100)]
    buffer.store_symbol(3, rbs, width_table, abandoned=True)
    assert buffer.commit[3] == 99
    beats = buffer.gather(descriptor(3, 0, RBS, 5))
    assert len(beats) == 100 and beats[-1]["error"] == 1 and beats[-1]["rb"] == 99 and beats[-1]["last"] == 1
    assert all(beat["error"] == 0 and beat["last"] == 0 for beat in beats[:-1])
    for beat in beats[:-1]:
        assert beat["data"] == pack_beat_data(rb_result(rbs[beat["rb"]][1], 8))
    beats = buffer.gather(descriptor(3, 150, 10, 5))
    assert len(beats) == 1 and beats[0]["error"] == 1 and beats[0]["rb"] == 150 and beats[0]["data"] == 0
    print("self-test: abandoned symbol ends its gathers in an error beat at RB 99")

    # Lose the marker of symbol 6, then take it again
    buffer.lose_marker(6)
    beats = buffer.gather(descriptor(6, 200, 10, 1))
    assert len(beats) == 1 and beats[0]["error"] == 1 and beats[0]["rb"] == 200
    rbs = [(rng.randint(0, 3), random_rb(rng)) for _ in range(RBS)]
    buffer.store_symbol(6, rbs, width_table)
    assert all(beat["error"] == 0 for beat in buffer.gather(descriptor(6, 0, RBS, 1)))
    print("self-test: a lost marker faults its symbol until the next start")
    print("self-test: PASS")


def main():
    parser = argparse.ArgumentParser(description="Pembina-CSB reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test(arguments.seed)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
