#!/usr/bin/env python3
"""Reference model of Palatka-PSD, bit exact with the RTL."""

import argparse
import math
import sys
from fractions import Fraction

AMPLITUDES = (1, 3, 5, 7)

FRAME_BEATS = 64
FRAME_BLOCKS = 256
SEQUENCE_LENGTH = 16
SEQUENCES = 16

BOTTOM_ENTRIES = 256
MIDDLE_ENTRIES = 256
TOP_ENTRIES = 128

BOTTOM_WIDTH = 4
MIDDLE_WIDTH = 25
TOP_WIDTH = 28
PAYLOAD_BITS = FRAME_BLOCKS * BOTTOM_WIDTH + SEQUENCES * MIDDLE_WIDTH + TOP_WIDTH
PAYLOAD_WORDS = (PAYLOAD_BITS + 63) // 64

MIDDLE_MAX_CLASS = 3
TOP_MAX_THREES = 1

DEMAP_CFG_RESET = 0x0020_2006
DELAY_RESET = 0x6141_2101

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


# amplitude labels

def gray_index(amplitude_index):
    return amplitude_index ^ (amplitude_index >> 1)


def label_bits(amplitude_index):
    """Label bits 1 and 2 of an amplitude index, as a pair."""
    gray = gray_index(amplitude_index)
    return (gray >> 1) & 1, gray & 1


def field_from_index(amplitude_index):
    # Label bit 1 goes to field bit 0 and label bit 2 to field bit 1, the
    # same order as the LLRs of a dimension.
    bit1, bit2 = label_bits(amplitude_index)
    return bit1 | (bit2 << 1)


INDEX_FROM_FIELD = {field_from_index(index): index for index in range(4)}


def block_amplitudes(address):
    return tuple(AMPLITUDES[INDEX_FROM_FIELD[(address >> (2 * i)) & 3]] for i in range(4))


def block_address(amplitudes):
    address = 0
    for i, amplitude in enumerate(amplitudes):
        address |= field_from_index(AMPLITUDES.index(amplitude)) << (2 * i)
    return address


# table entries

def bottom_entry(rank, width, block_type):
    return (rank & 0xFF) | ((width & 0xF) << 8) | ((block_type & 3) << 12) | (1 << 31)


def decode_bottom(word):
    return {
        "rank": word & 0xFF,
        "width": (word >> 8) & 0xF,
        "type": (word >> 12) & 3,
        "valid": (word >> 31) & 1,
    }


def walk_entry(count, next_state, width):
    return (count & MASK32) | ((next_state & 0x3F) << 32) | ((width & 0x1F) << 40) | (1 << 63)


def decode_walk(word):
    return {
        "count": word & MASK32,
        "next_state": (word >> 32) & 0x3F,
        "width": (word >> 40) & 0x1F,
        "valid": (word >> 63) & 1,
    }


# shipped code

def bottom_order():
    """Every block address, sorted by energy and then by address."""
    def energy(address):
        return sum(a * a for a in block_amplitudes(address))
    return sorted(range(BOTTOM_ENTRIES), key=lambda address: (energy(address), address))


def build_bottom_table():
    table = [0] * BOTTOM_ENTRIES
    for position, address in enumerate(bottom_order()[:64]):
        table[address] = bottom_entry(position % 16, BOTTOM_WIDTH, position // 16)
    return table


def middle_completions(position, need):
    remaining = SEQUENCE_LENGTH - position
    if need < 0 or need > remaining:
        return 0
    return math.comb(remaining, need) * 3 ** (remaining - need)


def top_completions(position, used):
    remaining = SEQUENCE_LENGTH - position
    return sum(math.comb(remaining, threes) * 3 ** (remaining - threes)
               for threes in range(min(TOP_MAX_THREES - used, remaining) + 1))


def build_middle_table():
    table = [0] * MIDDLE_ENTRIES
    for position in range(SEQUENCE_LENGTH):
        for need in range(MIDDLE_MAX_CLASS + 1):
            for symbol in range(4):
                new_need = need - (symbol == 3)
                last = position == SEQUENCE_LENGTH - 1
                if new_need < 0 or (last and new_need != 0):
                    continue
                count = sum(middle_completions(position + 1, need - (smaller == 3))
                            for smaller in range(symbol) if need - (smaller == 3) >= 0)
                next_state = 0 if last else 4 * (position + 1) + new_need
                width = MIDDLE_WIDTH if position == 0 else 0
                table[16 * position + 4 * need + symbol] = walk_entry(count, next_state, width)
    return table


def build_top_table():
    table = [0] * TOP_ENTRIES
    for position in range(SEQUENCE_LENGTH):
        for used in range(TOP_MAX_THREES + 1):
            for symbol in range(4):
                new_used = used + (symbol == 3)
                if new_used > TOP_MAX_THREES:
                    continue
                count = sum(top_completions(position + 1, used + (smaller == 3))
                            for smaller in range(symbol) if used + (smaller == 3) <= TOP_MAX_THREES)
                last = position == SEQUENCE_LENGTH - 1
                next_state = 0 if last else 2 * (position + 1) + new_used
                width = TOP_WIDTH if position == 0 else 0
                table[8 * position + 4 * used + symbol] = walk_entry(count, next_state, width)
    return table


class Code:
    def __init__(self, bottom=None, middle=None, top=None, payload_bits=PAYLOAD_BITS):
        self.bottom = list(bottom) if bottom is not None else build_bottom_table()
        self.middle = list(middle) if middle is not None else build_middle_table()
        self.top = list(top) if top is not None else build_top_table()
        self.payload_bits = payload_bits
        self.block_of = {}
        for address, word in enumerate(self.bottom):
            entry = decode_bottom(word)
            if entry["valid"]:
                self.block_of.setdefault((entry["type"], entry["rank"]), address)


# table walks

def walk(table, state_mask, start_state, symbols):
    """Rank a sequence by the table walk. Returns (valid, rank, width)."""
    state = start_state
    rank = 0
    width = 0
    valid = True
    for position, symbol in enumerate(symbols):
        entry = decode_walk(table[(4 * state + symbol) % len(table)])
        if not entry["valid"]:
            valid = False
        if position == 0:
            width = entry["width"]
        rank = (rank + entry["count"]) & MASK32
        state = entry["next_state"] & state_mask
    if rank >= (1 << width):
        valid = False
    return valid, rank, width


def unrank(table, state_mask, start_state, rank, length=SEQUENCE_LENGTH):
    """Inverse of walk for a well-formed table: the sequence whose rank is given."""
    state = start_state
    remaining = rank
    symbols = []
    for _ in range(length):
        best = None
        for symbol in range(4):
            entry = decode_walk(table[(4 * state + symbol) % len(table)])
            if entry["valid"] and entry["count"] <= remaining:
                best = (symbol, entry)
        if best is None:
            return None
        symbol, entry = best
        symbols.append(symbol)
        remaining -= entry["count"]
        state = entry["next_state"] & state_mask
    return symbols


def middle_walk(code, types):
    middle_class = sum(1 for t in types if t == 3)
    if middle_class > MIDDLE_MAX_CLASS:
        return False, 0, 0, middle_class & 3
    valid, rank, width = walk(code.middle, 0x3F, middle_class, types)
    return valid, rank, width, middle_class


def top_walk(code, middle_types):
    return walk(code.top, 0x1F, 0, middle_types)


# frame formats

def frame_from_addresses(addresses):
    beats = []
    for beat in range(FRAME_BEATS):
        word = 0
        for j in range(4):
            word |= addresses[4 * beat + j] << (8 * j)
        beats.append(word)
    return beats


def addresses_from_frame(beats):
    return [(beats[block // 4] >> (8 * (block % 4))) & 0xFF for block in range(FRAME_BLOCKS)]


def frame_amplitudes(beats):
    amplitudes = []
    for address in addresses_from_frame(beats):
        amplitudes.extend(block_amplitudes(address))
    return amplitudes


# payload packing

def pack_fields(fields):
    """Pack (value, width) fields LSB first into one integer and its length."""
    payload = 0
    length = 0
    for value, width in fields:
        payload |= (value & ((1 << width) - 1)) << length
        length += width
    return payload, length


def payload_words(payload, payload_bits):
    count = (payload_bits + 63) // 64
    payload &= (1 << payload_bits) - 1
    return [(payload >> (64 * n)) & MASK64 for n in range(count)]


def split_payload(payload):
    """Cut a shipped-code payload into bottom, middle and top ranks."""
    bottom = [(payload >> (BOTTOM_WIDTH * k)) & 0xF for k in range(FRAME_BLOCKS)]
    base = FRAME_BLOCKS * BOTTOM_WIDTH
    middle = [(payload >> (base + MIDDLE_WIDTH * j)) & ((1 << MIDDLE_WIDTH) - 1) for j in range(SEQUENCES)]
    top = (payload >> (base + SEQUENCES * MIDDLE_WIDTH)) & ((1 << TOP_WIDTH) - 1)
    return bottom, middle, top


# dematcher

def walk_fault(rank, width):
    if rank >= (1 << width):
        return "rank %d not below 2^%d" % (rank, width)
    return "reads an invalid entry"


def dematch(code, beats):
    """Dematch one frame. Returns (words, bad, reasons); words of a bad frame are not defined."""
    reasons = []
    blocks = [decode_bottom(code.bottom[address]) for address in addresses_from_frame(beats)]

    for k, entry in enumerate(blocks):
        if not entry["valid"]:
            reasons.append("block %d not in the code" % k)
        elif entry["width"] > 8:
            reasons.append("block %d width above 8" % k)
        elif entry["rank"] >= (1 << entry["width"]):
            reasons.append("block %d rank above its width" % k)

    middle_types = []
    middle_fields = []
    for j in range(SEQUENCES):
        types = [entry["type"] for entry in blocks[16 * j:16 * j + 16]]
        valid, rank, width, middle_type = middle_walk(code, types)
        if sum(1 for t in types if t == 3) > MIDDLE_MAX_CLASS:
            reasons.append("sequence %d has more than three type-3 blocks" % j)
        elif not valid:
            reasons.append("sequence %d %s" % (j, walk_fault(rank, width)))
        middle_types.append(middle_type)
        middle_fields.append((rank, width))

    top_valid, top_rank, top_width = top_walk(code, middle_types)
    if not top_valid:
        reasons.append("top sequence %s" % walk_fault(top_rank, top_width))

    fields = [(entry["rank"], entry["width"]) for entry in blocks]
    fields += middle_fields
    fields.append((top_rank, top_width))
    payload, length = pack_fields(fields)
    if length != code.payload_bits:
        reasons.append("payload length %d" % length)

    return payload_words(payload, code.payload_bits), bool(reasons), reasons


# matcher

def match(code, payload):
    """Build the frame (64 beats) that carries a shipped-code payload."""
    bottom_ranks, middle_ranks, top_rank = split_payload(payload)
    middle_types = unrank(code.top, 0x1F, 0, top_rank)
    if middle_types is None:
        raise ValueError("top rank %d outside the code" % top_rank)

    addresses = []
    for j, middle_type in enumerate(middle_types):
        types = unrank(code.middle, 0x3F, middle_type, middle_ranks[j])
        if types is None:
            raise ValueError("middle rank %d outside class %d" % (middle_ranks[j], middle_type))
        for i, block_type in enumerate(types):
            addresses.append(code.block_of[(block_type, bottom_ranks[16 * j + i])])

    return frame_from_addresses(addresses)


def frame_from_types(code, types, ranks):
    """A frame from 256 block types and bottom ranks, for building bad frames."""
    return frame_from_addresses([code.block_of[(t, r)] for t, r in zip(types, ranks)])


# demapper

# event counters

COUNT_FULL = 0xFFFF
WRAPPING_COUNTERS = ("frames_dealt", "frames_done")
SATURATING_COUNTERS = ("frames_dropped", "beats_dropped", "frames_aborted", "frames_bad")


class EventCounters:
    """DEAL_COUNT and STATUS counters. Progress counts wrap at 16 bits, and
    error counts hold at all ones until a core reset."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict.fromkeys(WRAPPING_COUNTERS + SATURATING_COUNTERS, 0)

    def count(self, name, events=1):
        if name in WRAPPING_COUNTERS:
            self.values[name] = (self.values[name] + events) & COUNT_FULL
        else:
            self.values[name] = min(self.values[name] + events, COUNT_FULL)
        return self.values[name]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat5(value):
    return max(-16, min(15, value))


def demap_config(demap_cfg, prior_x, prior_y):
    return {
        "shift": demap_cfg & 0xF,
        "gain": ((demap_cfg >> 8) & 0xFF, (demap_cfg >> 16) & 0xFF),
        "prior": tuple(tuple((prior >> (16 * a)) & 0xFFFF for a in range(4)) for prior in (prior_x, prior_y)),
    }


def dimension_llrs(sample, gain, prior, shift):
    """Three LLRs (label bits 0, 1, 2) of one dimension, as signed integers."""
    scaled = gain * sample
    best = [[None, None] for _ in range(3)]
    for amplitude_index, amplitude in enumerate(AMPLITUDES):
        bit1, bit2 = label_bits(amplitude_index)
        for sign in (0, 1):
            x = -amplitude if sign else amplitude
            metric = prior[amplitude_index] - x * scaled
            for k, bit in enumerate((sign, bit1, bit2)):
                if best[k][bit] is None or metric < best[k][bit]:
                    best[k][bit] = metric
    return [sat5((best[k][1] - best[k][0]) >> shift) for k in range(3)]


def demap(sym_data, config):
    """240-bit LLR beat, before the deinterleaver, for one 128-bit symbol beat."""
    llr_data = 0
    for d in range(16):
        sample = signed(sym_data >> (8 * d), 8)
        polarization = (d >> 1) & 1
        llrs = dimension_llrs(sample, config["gain"][polarization], config["prior"][polarization], config["shift"])
        for k, llr in enumerate(llrs):
            llr_data |= (llr & 0x1F) << (5 * (3 * d + k))
    return llr_data


# deinterleaver

def delays(delay_register):
    return [(delay_register >> (8 * k)) & 0x7F for k in range(4)]


def deinterleave(llr_beats, branch_delays):
    """Output beats for consecutive valid input beats: a list of (valid, llr_data)."""
    longest = max(branch_delays)
    out = []
    for n in range(len(llr_beats)):
        if n < longest:
            out.append((False, 0))
            continue
        word = 0
        for k, delay in enumerate(branch_delays):
            word |= ((llr_beats[n - delay] >> (60 * k)) & ((1 << 60) - 1)) << (60 * k)
        out.append((True, word))
    return out


# code statistics

def subtree_tables(table, state_mask):
    """Completions and symbol occurrences below every (position, state) of a walk table."""
    completions = {}
    occurrences = {}
    for position in range(SEQUENCE_LENGTH, -1, -1):
        for state in range(len(table) // 4):
            if position == SEQUENCE_LENGTH:
                completions[position, state] = 1
                occurrences[position, state] = [0, 0, 0, 0]
                continue
            total = 0
            counts = [0, 0, 0, 0]
            for symbol in range(4):
                entry = decode_walk(table[4 * state + symbol])
                if not entry["valid"]:
                    continue
                below = (position + 1, entry["next_state"] & state_mask)
                if below not in completions:
                    continue
                total += completions[below]
                counts[symbol] += completions[below]
                for s in range(4):
                    counts[s] += occurrences[below][s]
            completions[position, state] = total
            occurrences[position, state] = counts
    return completions, occurrences


def symbol_frequencies(table, state_mask, start_state, rank_limit):
    """Symbol frequencies over the sequences from start_state whose rank is below rank_limit."""
    completions, occurrences = subtree_tables(table, state_mask)
    if rank_limit > completions[0, start_state]:
        raise ValueError("class holds fewer than %d sequences" % rank_limit)
    path = unrank(table, state_mask, start_state, rank_limit) if rank_limit < completions[0, start_state] else None
    counts = [0, 0, 0, 0]
    if path is None:
        counts = list(occurrences[0, start_state])
    else:
        state = start_state
        for position, path_symbol in enumerate(path):
            for symbol in range(path_symbol):
                entry = decode_walk(table[4 * state + symbol])
                if not entry["valid"]:
                    continue
                below = (position + 1, entry["next_state"] & state_mask)
                size = completions[below]
                for s in path[:position]:
                    counts[s] += size
                counts[symbol] += size
                for s in range(4):
                    counts[s] += occurrences[below][s]
            state = decode_walk(table[4 * state + path_symbol])["next_state"] & state_mask
    scale = rank_limit * SEQUENCE_LENGTH
    return [Fraction(c, scale) for c in counts]


def amplitude_distribution(code=None):
    """Exact probability of each amplitude for uniform payload bits."""
    code = code or Code()
    top_width = decode_walk(code.top[0])["width"]
    top = symbol_frequencies(code.top, 0x1F, 0, 1 << top_width)
    types = [Fraction(0)] * 4
    for middle_class in range(4):
        width = decode_walk(code.middle[4 * middle_class])["width"]
        middle = symbol_frequencies(code.middle, 0x3F, middle_class, 1 << width)
        for t in range(4):
            types[t] += top[middle_class] * middle[t]

    per_type = [[0] * 4 for _ in range(4)]
    per_type_blocks = [0] * 4
    for address, word in enumerate(code.bottom):
        entry = decode_bottom(word)
        if entry["valid"]:
            per_type_blocks[entry["type"]] += 1
            for amplitude in block_amplitudes(address):
                per_type[entry["type"]][AMPLITUDES.index(amplitude)] += 1

    return [sum(types[t] * Fraction(per_type[t][a], 4 * per_type_blocks[t]) for t in range(4))
            for a in range(4)]


def code_figures(code=None):
    code = code or Code()
    distribution = amplitude_distribution(code)
    probabilities = [float(p) for p in distribution]
    entropy = -sum(p * math.log2(p) for p in probabilities if p > 0)
    energy = sum(p * a * a for p, a in zip(probabilities, AMPLITUDES))
    rate = code.payload_bits / (FRAME_BLOCKS * 4)
    return {
        "distribution": distribution,
        "probabilities": probabilities,
        "entropy": entropy,
        "energy": energy,
        "rate": rate,
    }


# images

def write_image(path, words, digits, header):
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        for word in words:
            out.write("%0*x\n" % (digits, word))


def write_tables(directory, code, header):
    write_image("%s/bottom_table.hex" % directory, code.bottom, 8, header)
    write_image("%s/middle_table.hex" % directory, code.middle, 16, header)
    write_image("%s/top_table.hex" % directory, code.top, 16, header)


def main(argv):
    parser = argparse.ArgumentParser(description="Print the shipped code's amplitude distribution and rates.")
    parser.parse_args(argv)

    code = Code()
    figures = code_figures(code)
    for amplitude, p, exact in zip(AMPLITUDES, figures["probabilities"], figures["distribution"]):
        print("P(%d) = %.6f  (%s)" % (amplitude, p, exact))
    print("amplitude entropy  %.6f bit" % figures["entropy"])
    print("code rate          %.6f bit per amplitude (%d / %d)" % (figures["rate"], code.payload_bits, FRAME_BLOCKS * 4))
    print("rate loss          %.6f bit per amplitude" % (figures["entropy"] - figures["rate"]))
    print("mean energy        %.6f" % figures["energy"])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
