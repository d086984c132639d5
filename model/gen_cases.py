"""Test-case generator"""

import copy
import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zenc_cycles as zc
import zenc_model as zm

# Reference prefix of the long-offset frame: offset codes up to 26 with a 128 MiB window, the largest
# that zstd -d takes without --memory
REFERENCE_SIZE = 1 << 26
REFERENCE_CODES = 26

# Huffman lanes that the throughput bounds assume, checked by the bench against the package
LANES = 4

# Cycles that a lone block's latency may exceed the cycle model by, since the model's encode and drain
# leave out some handovers between stages
LATENCY_SLACK = 30

WORDS = ("the of and to in is was for that with block table state offset literal match "
         "length stream buffer encoder decoder symbol weight code frame header window").split()


def text_source(rng, size):
    out = bytearray()
    while len(out) < size:
        out += rng.choice(WORDS).encode()
        out += rng.choice([b" ", b" ", b" ", b", ", b".\n"])
    return bytes(out[:size])


def skewed_source(rng, size, alphabet):
    weights = [1.0 / (index + 1) ** 1.3 for index in range(len(alphabet))]
    return bytes(rng.choices(alphabet, weights, k=size))


def binary_source(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


FRAME_REPEATS = (1, 4, 8)


def resolve_offset(repeats, literal_length, offset_value):
    """Offset of one sequence and the repeat offsets after it, as a Zstandard decoder resolves them"""
    if offset_value > 3:
        offset = offset_value - 3
        return offset, (offset, repeats[0], repeats[1])
    index = offset_value - 1 + (1 if literal_length == 0 else 0)
    if index == 0:
        return repeats[0], tuple(repeats)
    offset = repeats[0] - 1 if index == 3 else repeats[index]
    if index == 1:
        return offset, (offset, repeats[0], repeats[2])
    return offset, (offset, repeats[0], repeats[1])


def offset_value_for(repeats, literal_length, offset):
    """Offset value that the match finder sends for an offset, using a repeat offset when one fits"""
    if literal_length:
        choices = [repeats[0], repeats[1], repeats[2]]
    else:
        choices = [repeats[1], repeats[2], repeats[0] - 1]
    for index, choice in enumerate(choices):
        if choice == offset:
            return index + 1
    return offset + 3


def parse(history, start, end, rng, min_match=4, max_sequences=zm.MAX_SEQUENCES, repeats=None):
    """Greedy match finder over the frame history; offsets go out as offset values above 3, or as
    repeat offsets when the frame's repeat offsets are given"""
    table = {}
    for position in range(max(0, start - 65536), start - 3):
        table[bytes(history[position:position + 4])] = position
    literals = bytearray()
    sequences = []
    anchor = start
    position = start
    while position + 4 <= end:
        key = bytes(history[position:position + 4])
        candidate = table.get(key)
        table[key] = position
        if repeats is not None and position - repeats[0] >= 0 and \
                bytes(history[position - repeats[0]:position - repeats[0] + 4]) == key:
            candidate = position - repeats[0]
        if candidate is not None and len(sequences) < max_sequences:
            length = 4
            while position + length < end and history[candidate + length] == history[position + length]:
                length += 1
            if length >= min_match:
                literals += history[anchor:position]
                offset = position - candidate
                if repeats is None:
                    value = offset + 3
                else:
                    value = offset_value_for(repeats, position - anchor, offset)
                    _, repeats = resolve_offset(repeats, position - anchor, value)
                sequences.append((position - anchor, length, value))
                for inner in range(position + 1, min(position + length, end - 3)):
                    table[bytes(history[inner:inner + 4])] = inner
                position += length
                anchor = position
                continue
        position += 1
    literals += history[anchor:end]
    return bytes(literals), sequences


def blocks_from_source(rng, source, block_size=4096, last_at_end=True, allow_matches=True):
    """Blocks as [literals, sequences, last, source slice]"""
    blocks = []
    for start in range(0, len(source), block_size):
        end = min(len(source), start + block_size)
        if allow_matches:
            literals, sequences = parse(source, start, end, rng)
        else:
            literals, sequences = source[start:end], []
        blocks.append([literals, sequences, False, source[start:end]])
    if not blocks:
        blocks.append([b"", [], False, b""])
    if last_at_end and blocks:
        blocks[-1][2] = True
    return blocks


def rebuild(blocks, prefix=b""):
    """Source bytes that the blocks of one frame describe, after its reference prefix"""
    out = bytearray(prefix)
    repeats = FRAME_REPEATS
    for literals, sequences, *_ in blocks:
        cursor = 0
        for literal_length, match_length, offset_value in sequences:
            out += literals[cursor:cursor + literal_length]
            cursor += literal_length
            offset, repeats = resolve_offset(repeats, literal_length, offset_value)
            for _ in range(match_length):
                out.append(out[-offset])
        out += literals[cursor:]
    return bytes(out[len(prefix):])


def reference_prefix(size, seed):
    return random.Random(seed).randbytes(size)


def literal_words(literals):
    words = []
    if not literals:
        return [(0, 0)]
    for start in range(0, len(literals), 16):
        chunk = literals[start:start + 16]
        words.append((len(chunk), int.from_bytes(chunk, "little")))
    return words


def sequence_word(sequence):
    literal_length, match_length, offset_value = sequence
    return literal_length | (match_length << 16) | (offset_value << 32)


def output_words(data):
    words = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        words.append((len(chunk), int.from_bytes(chunk, "little")))
    return words


def expand(history, literals, sequences, repeats=FRAME_REPEATS):
    """Source bytes of one block and the repeat offsets after it, given the frame's source before it"""
    out = bytearray(history)
    cursor = 0
    for literal_length, match_length, offset_value in sequences:
        out += literals[cursor:cursor + literal_length]
        cursor += literal_length
        offset, repeats = resolve_offset(repeats, literal_length, offset_value)
        assert 0 < offset <= len(out), "offset reaches before the frame"
        for _ in range(match_length):
            out.append(out[-offset])
    out += literals[cursor:]
    return bytes(out[len(history):]), repeats


# APB registers
REG_ID = 0x000
REG_CTRL = 0x004
REG_HUF_MIN = 0x008
REG_DEPTH_THRESH = 0x00C
REG_DEPTH_LEVEL = 0x010
REG_STATUS = 0x014
REG_BLOCKS = 0x018
ID_VALUE = 0x5A450100
RESET_BANK = {REG_CTRL: 0xF, REG_HUF_MIN: 0x40, REG_DEPTH_THRESH: 0xF0C08040, REG_DEPTH_LEVEL: 0x000148CF}
RW_MASK = {REG_CTRL: 0xF, REG_HUF_MIN: 0x1FFF, REG_DEPTH_THRESH: 0xFFFFFFFF, REG_DEPTH_LEVEL: 0xFFFFF}
DEPTH_FIELDS = ("depth_thresh", "depth_level")
STATUS_ERROR = 0x1
STATUS_PENDING = 0x2


def bank_config(bank):
    control = bank[REG_CTRL]
    return {
        "huf_enable": control & 1,
        "huf_repeat_enable": (control >> 1) & 1,
        "fse_enable": (control >> 2) & 1,
        "seq_repeat_enable": (control >> 3) & 1,
        "huf_min": bank[REG_HUF_MIN] & 0x1FFF,
        "depth_thresh": bank[REG_DEPTH_THRESH],
        "depth_level": bank[REG_DEPTH_LEVEL] & 0xFFFFF,
    }


def output_fields(config):
    return {key: value for key, value in config.items() if key not in DEPTH_FIELDS}


class Track:
    """One configuration that the core may hold, with the encoder state it implies"""

    def __init__(self, config, encoder=None, ratios=None):
        self.encoder = encoder or zm.Encoder(config)
        self.encoder.config = dict(config)
        self.ratios = list(ratios or [])

    def fork(self, config):
        return Track(config, copy.deepcopy(self.encoder), self.ratios)

    def depth_mask(self):
        """Depths from the ratio of either of the last two priced blocks, or from the reset value"""
        candidates = self.ratios[-2:]
        if len(candidates) < 2:
            candidates = candidates + [0]
        mask = 0
        for ratio in candidates:
            mask |= 1 << self.encoder.depth(ratio)
        return mask

    def strict_mask(self):
        """Depth from the ratio of the last priced block, once that block has drained"""
        return 1 << self.encoder.depth(self.ratios[-1] if self.ratios else 0)


class CaseWriter:
    """Writes one case file for the top-level bench, a line per record (numbers in hex where marked):

    B index last declined literal_words sequences depth(hex) depth_mask(hex) strict_mask(hex)
                                     a block follows; strict_mask holds once every earlier block has drained
    L bytes(hex) last data(hex)      literal word        S data(hex)   sequence word
    D data(hex)                      descriptor word     R ratio(hex)  model's ratio of the block
    O bytes(hex) last data(hex)      expected output     E             end of the block
    C words          the next block is cut by a core reset once this many literal words are accepted
    X core wait hold trigger         core reset after wait cycles (after the next output word if trigger)
    X apb wait hold addr mask value  APB reset in the background, then a read in its first cycle, or a write
                                     of value when mask is 0 (a negative hold releases it before the next
                                     apb_pclk edge)
    W addr data error                APB write           Q addr mask value error   APB read and compare
    I addr data error                APB write straight after the transfer before it, with no idle cycle
    U addr mask value                poll until equal    P cycles      pause
    F                                wait for every expected output word
    T cycles                         deliver each following block over this many cycles (0: full rate)
    G picoseconds                    clk period from here on (0: the period the run started with)
    Y percent seed                   out_ready high this often      V percent seed   source valid this often
    H size(hex) seed                 the frame that starts here follows a reference prefix (ignored by the bench)
    N bound model                    the next block enters an empty pipeline; fail when its last output word
                                     comes more than bound cycles after its last input word
    M span build                     the next block enters an empty pipeline and its first output word comes
                                     span cycles after its sideband word, of which build are the build's;
                                     fail unless the build measured that way equals build
    Z name skip bound model lanes    print FIGURE name, the cycles between out_last words after skip blocks,
                                     and fail above bound (model: the cycle model's figure at these lanes)
    J addr count first then          read back to back count times: first, then then, and nothing else
    """

    def __init__(self, name, title, bank=None):
        self.name = name
        self.lines = ["# " + title, "# generated by model/gen_cases.py; do not edit"]
        self.bank = dict(RESET_BANK)
        if bank:
            self.bank.update(bank)
        self.tracks = [Track(bank_config(self.bank))]
        self.history = bytearray()
        self.repeats = FRAME_REPEATS
        self.use_repeats = False
        self.deferred = None
        self.timed = []
        self.count = 0
        self.emitted = 0
        self.declined = 0
        self.flushed = True
        self.pending = False
        self.plans = []
        self.contrasts = []
        self.out_percent = 100
        self.span_line = None

    @property
    def encoder(self):
        return self.tracks[0].encoder

    def block(self, literals, sequences, last, words=None, expect_decline=None, expect_reason=None):
        """Adds one block as the match finder sends it, with the model's expected output"""
        assert not self.pending, (self.name, "a configuration change waits for sync")
        declined, reason = zm.intake(literals, sequences, len(words) if words else None,
                                     [count for count, _ in words] if words else None)
        if expect_decline is not None:
            assert declined == expect_decline, (self.name, reason)
        if expect_reason is not None:
            assert reason == expect_reason, (self.name, reason, expect_reason)
        depth = self.encoder.depth()
        mask = 0
        strict = 0
        for track in self.tracks:
            mask |= track.depth_mask()
            strict |= track.strict_mask()
        words = words or literal_words(literals)
        mark = len(self.lines)
        lone = self.flushed and self.out_percent >= 100
        self.lines.append("B %d %d %d %d %d %x %04x %04x" % (self.count, int(last), int(declined), len(words),
                                                            len(sequences), depth, mask, strict))
        self.add_words(words, sequences, last)
        plan = None
        if declined:
            # The decoder never sees a declined block's sequences, so its repeat offsets stay
            self.declined += 1
        else:
            _, region = zm.sequence_bound(sequences)
            results = []
            for track in self.tracks:
                plan = track.encoder.build(literals, sequences, last)
                data = track.encoder.encode(plan, region)
                track.ratios.append(plan["ratio"])
                results.append((plan, data))
            plan, data = results[0]
            for other, other_data in results[1:]:
                assert other_data == data, (self.name, self.count, "configurations give different output")
            for contrast in self.contrasts:
                other = contrast[0].encoder.build(literals, sequences, last)
                if contrast[0].encoder.encode(other, region) != data:
                    contrast[1] = True
            self.lines.append("R %02x" % plan["ratio"])
            words_out = output_words(data)
            for index, (count, value) in enumerate(words_out):
                self.lines.append("O %02x %d %032x" % (count, int(index == len(words_out) - 1), value))
            data, self.repeats = expand(self.history, literals, sequences, self.repeats)
            self.history += data
            if last:
                self.history = bytearray()
                self.repeats = FRAME_REPEATS
            self.emitted += 1
            self.timed.append((literals, sequences, last))

            # Time the build of a block that finds the pipeline empty, where the model is exact
            span = zc.span_cycles(plan) if lone else None
            if span:
                self.lines.insert(mark, "M %d %d" % span)
                self.span_line = mark
        self.lines.append("E")
        self.plans.append(plan)
        self.count += 1
        self.flushed = False
        if self.deferred:
            self.deferred[1] -= 1
            if self.deferred[1] == 0:
                self.allow(self.deferred[0])
                self.deferred = None
        return declined

    def add_words(self, words, sequences, last):
        for index, (count, value) in enumerate(words):
            self.lines.append("L %02x %d %032x" % (count, int(index == len(words) - 1), value))
        for sequence in sequences:
            self.lines.append("S %016x" % sequence_word(sequence))
        self.lines.append("D %016x" % int(last))

    def cut(self, literals, sequences, accepted):
        """Adds a block that a core reset cuts once this many literal words are accepted"""
        words = literal_words(literals)
        assert accepted < len(words)
        self.lines.append("C %d" % accepted)
        self.lines.append("B %d 0 0 %d %d 0 0000 0000" % (self.count, len(words), len(sequences)))
        self.add_words(words, sequences, False)
        self.lines.append("E")
        self.count += 1

    def parsed(self, rng, data, last=False, **checks):
        """Adds the next bytes of the frame as the match finder parses them, resent if declined"""
        source = bytes(self.history) + data
        literals, sequences = parse(source, len(self.history), len(source), rng,
                                    repeats=self.repeats if self.use_repeats else None)
        if self.block(literals, sequences, last, **checks):
            self.block(data, [], last, expect_decline=False)
        return self.plans[-1]

    def reset(self, kind, wait=0, hold=16, trigger=0, during=0, address=REG_CTRL, shadows=None, write=None):
        """Marks a reset of one domain; a core reset starts fresh encoders and a new frame, with the given
        shadows when no copy can reach the core. The core keeps its shadows through an APB reset, so the
        next 'during' blocks, which the reset must outlast, use them"""
        if kind == "core":
            # Drop the timing of a block that the reset may cut before its first output word
            if self.span_line is not None:
                assert self.lines[self.span_line].startswith("M "), self.name
                del self.lines[self.span_line]
                self.span_line = None
            self.lines.append("X core %d %d %d" % (wait, hold, trigger))
            if shadows:
                self.tracks = [Track(shadows)]
            self.tracks = [Track(track.encoder.config) for track in self.tracks]
            self.history = bytearray()
            self.repeats = FRAME_REPEATS
            self.emitted = 0
            self.declined = 0
            self.flushed = True
        else:
            if write is None:
                self.lines.append("X apb %d %d %03x %08x %08x" % (wait, hold, address, RW_MASK[address],
                                                                    RESET_BANK[address]))
            else:
                self.lines.append("X apb %d %d %03x 00000000 %08x" % (wait, hold, address, write))
            before = bank_config(self.bank)
            self.bank = dict(RESET_BANK)
            if write is not None:
                self.bank[address] = write & RW_MASK[address]
            after = bank_config(self.bank)
            if during:
                self.deferred = [after, during]
                return
            if output_fields(before) != output_fields(after) and not self.flushed:
                assert any(output_fields(track.encoder.config) == output_fields(after)
                           for track in self.tracks), (self.name, "reset values not among the tracks")
            self.allow(after)

    def allow(self, config):
        """Lets the core take another configuration at any block from here to the next sync"""
        for track in self.tracks:
            if track.encoder.config == config:
                return
        base = self.tracks[0]
        for track in self.tracks:
            if output_fields(track.encoder.config) == output_fields(config):
                base = track
        self.tracks.append(base.fork(config))

    def contrast(self, config):
        """Runs another configuration beside the case; end_contrast requires it to differ somewhere"""
        self.contrasts.append([self.tracks[0].fork(config), False])

    def end_contrast(self):
        for track, differed in self.contrasts:
            assert differed, (self.name, "no block tells the configurations apart", track.encoder.config)
        self.contrasts = []

    def apb_write(self, address, value, error=0):
        self.lines.append("W %03x %08x %d" % (address, value, error))
        if error or address not in self.bank:
            return
        before = bank_config(self.bank)
        self.bank[address] = value & RW_MASK[address]
        after = bank_config(self.bank)
        if output_fields(before) != output_fields(after):
            assert self.flushed, (self.name, "an output-changing write needs the pipeline empty")
            self.pending = True
        elif before != after:
            self.allow(after)

    def apb_write_next(self, address, value):
        """A write of a register outside the bank, straight after the transfer before it"""
        assert address not in self.bank, (self.name, "back-to-back writes here leave the bank alone")
        self.lines.append("I %03x %08x 0" % (address, value))

    def apb_read(self, address, expect, mask=0xFFFFFFFF, error=0):
        self.lines.append("Q %03x %08x %08x %d" % (address, mask, expect & mask, error))

    def apb_poll(self, address, mask, expect):
        self.lines.append("U %03x %08x %08x" % (address, mask, expect & mask))

    def read_bank(self):
        for address, value in sorted(self.bank.items()):
            self.apb_read(address, value, RW_MASK[address])

    def flush(self):
        self.lines.append("F")
        self.flushed = True
        self.span_line = None

    def sync(self, rewrite=True):
        """Empties the pipeline and waits until the bank has reached the core"""
        self.flush()
        if rewrite:
            self.lines.append("W %03x %08x 0" % (REG_CTRL, self.bank[REG_CTRL]))
        self.apb_poll(REG_STATUS, STATUS_PENDING, 0)
        config = bank_config(self.bank)
        chosen = self.tracks[0]
        for track in self.tracks:
            if output_fields(track.encoder.config) == output_fields(config):
                chosen = track
        chosen.encoder.config = dict(config)
        self.tracks = [chosen]
        self.pending = False

    def check_status(self):
        """Polls the last ratio and the block counts once the pipeline is empty"""
        ratios = set(track.ratios[-1] for track in self.tracks if track.ratios)
        if len(ratios) == 1:
            self.apb_poll(REG_STATUS, 0xFF00, ratios.pop() << 8)
        self.apb_poll(REG_BLOCKS, 0xFFFFFFFF, (self.declined << 16) | self.emitted)

    def apb_run(self, address, count, first, then):
        self.lines.append("J %03x %d %08x %08x" % (address, count, first, then))

    def check_error(self):
        """Polls the sticky error bit, clears it and reads it back"""
        self.apb_poll(REG_STATUS, STATUS_ERROR, STATUS_ERROR)
        self.apb_write(REG_STATUS, STATUS_ERROR)
        self.apb_read(REG_STATUS, 0, STATUS_ERROR)

    def reference(self, size, seed):
        """Starts a frame after a reference prefix, which the round trip hands to zstd -d --patch-from"""
        assert not self.history, (self.name, "a reference prefix starts a frame")
        self.lines.append("H %x %d" % (size, seed))
        self.history = bytearray(reference_prefix(size, seed))

    def quiet(self):
        """Drains the pipeline and checks STATUS for the ratio of the last block priced"""
        self.flush()
        ratios = set(track.ratios[-1] if track.ratios else 0 for track in self.tracks)
        if len(ratios) == 1:
            self.apb_poll(REG_STATUS, 0xFF00, ratios.pop() << 8)

    def interval(self, name, skip, delivery=None, margin=0.10):
        """Prints the block interval and fails it above the cycle model's figure plus a margin, or above
        the required interval"""
        finish, _ = zc.simulate(self.timed, LANES, delivery)
        steady = finish[skip:]
        model = (steady[-1] - steady[0]) / (len(steady) - 1)
        required = 1024 + 4096 // LANES
        bound = min(int(model * (1 + margin) + 0.999), required)
        self.lines.append("Z %s %d %d %d %d" % (name, skip, bound, round(model), LANES))
        return model, bound

    def lone(self, literals, sequences, last=False, slack=0):
        """Adds a block into an empty pipeline and bounds the cycles from its last input word to its last
        output word by the cycle model's build, encode and drain, plus the intake's four cycles"""
        self.flush()
        mark = len(self.lines)
        self.block(literals, sequences, last, expect_decline=False)
        words = sum(1 for line in self.lines[mark:] if line.startswith("O "))
        model = (4 + zc.build_cycles(literals, sequences) + zc.encode_cycles(literals, sequences, LANES)
                 + zc.DRAIN_START + words)
        self.lines.insert(mark, "N %d %d" % (model + slack, model))
        self.flush()
        return self.plans[-1]

    def command(self, text):
        if text.startswith("Y "):
            self.out_percent = int(text.split()[1])
        self.lines.append(text)

    def save(self, folder):
        path = os.path.join(folder, self.name + ".vec")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


def send_source(writer, rng, source, allow_matches=True, last=True):
    blocks = blocks_from_source(rng, source, allow_matches=allow_matches, last_at_end=last)
    for literals, sequences, final, original in blocks:
        if writer.block(literals, sequences, final):
            writer.block(original, [], final)
    return blocks


# Cases


def text_frame(writer, rng, source, block_size, last=True):
    """Sends a source as blocks of one frame, parsed against the frame so far"""
    plans = []
    for start in range(0, len(source), block_size):
        final = last and start + block_size >= len(source)
        plans.append(writer.parsed(rng, source[start:start + block_size], final))
    return plans


def literal_modes(plan):
    return plan["emitted_block_type"], plan["emitted_literal_mode"]


def case_modes(rng):
    writer = CaseWriter("modes", "single blocks of each literal and sequence mode, empty and RLE blocks")
    seen_literal = set()
    seen_table = set()
    seen_type = set()

    # Check each block's ratio on its own, with the pipeline drained after it
    def note(plan):
        writer.quiet()
        seen_type.add(plan["emitted_block_type"])
        if plan["emitted_block_type"] == zm.BLOCK_COMPRESSED:
            seen_literal.add(plan["emitted_literal_mode"])
        for mode, _, _ in plan["tables"].values():
            seen_table.add(mode)

    # new and repeat Huffman, FSE and repeat tables
    text = text_source(rng, 8192)
    note(writer.parsed(rng, text[:4096]))
    note(writer.parsed(rng, text[4096:]))

    # RLE tables
    literals = bytes(rng.choice(b"etaoinsh") for _ in range(4 * 40))
    writer.block(literals, [(4, 8, 19)] * 40, False, expect_decline=False)
    note(writer.plans[-1])
    assert all(value[0] == zm.MODE_RLE for value in writer.plans[-1]["tables"].values())

    # predefined tables
    writer.block(b"predefined tables here", [(3, 60, 40), (4, 70, 100), (4, 80, 7)], False,
                 expect_decline=False)
    note(writer.plans[-1])
    assert all(value[0] == zm.MODE_PREDEFINED for value in writer.plans[-1]["tables"].values())

    # raw and RLE literals in compressed blocks
    writer.block(binary_source(rng, 600), [(100, 300, 500), (200, 400, 1000), (3, 100, 700)], False,
                 expect_decline=False)
    note(writer.plans[-1])
    writer.block(b"q" * 300, [(100, 300, 500), (100, 400, 1000), (3, 100, 700)], False,
                 expect_decline=False)
    note(writer.plans[-1])

    # empty, RLE, raw and Huffman literal-only blocks
    writer.block(b"", [], False)
    writer.quiet()
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.block(b"z" * 1000, [], False)
    note(writer.plans[-1])
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RLE, zm.LIT_RLE)
    writer.block(binary_source(rng, 2000), [], False)
    note(writer.plans[-1])
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.block(text_source(rng, 2000), [], True)
    note(writer.plans[-1])
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_COMPRESSED, zm.LIT_HUF_NEW)

    # Huffman trees with fewer than three weights, described directly
    for alphabet in ([0, 1], [0, 1, 2], [0, 2]):
        writer.block(bytes(rng.choice(alphabet) for _ in range(1500)), [], True)
        note(writer.plans[-1])
        assert writer.plans[-1]["emitted_literal_mode"] == zm.LIT_HUF_NEW
        assert writer.plans[-1]["description"][0] >= 128

    # tables are new again after the last block of a frame
    plan = writer.parsed(rng, text_source(rng, 3000), True)
    note(plan)
    assert all(value[0] != zm.MODE_REPEAT for value in plan["tables"].values())
    assert plan["emitted_literal_mode"] == zm.LIT_HUF_NEW

    # one-block frames sent twice: a last block leaves no table to repeat, though the next block could
    for index in range(3):
        source = [text_source, piece_runs, piece_periodic][index](rng, 3000)
        literals, sequences = parse(source, 0, len(source), rng)
        for _ in range(2):
            writer.block(literals, sequences, True, expect_decline=False)
            note(writer.plans[-1])
            assert all(value[0] != zm.MODE_REPEAT for value in writer.plans[-1]["tables"].values())

    # pairs sent back to back, so that the second takes the other buffer set, and its ratio checked
    makers = [text_source, piece_runs, piece_sparse, piece_periodic]
    for index in range(8):
        writer.parsed(rng, makers[index % 4](rng, 600 + 250 * index))
        writer.parsed(rng, makers[(index + 1) % 4](rng, 1900 - 150 * index), index == 7)
        writer.quiet()
    writer.check_status()

    # lone 4 KiB Huffman blocks, each within the cycle model's latency
    for alphabet in (list(range(200)), list(range(255, 55, -1))):
        source = skewed_source(rng, 4096, alphabet)
        plan = writer.lone(source, [], slack=LATENCY_SLACK)
        assert literal_modes(plan) == (zm.BLOCK_COMPRESSED, zm.LIT_HUF_NEW)
    writer.check_status()

    # raw blocks whose Huffman path takes the direct description, or finds no description
    for literals in (bytes(rng.sample(range(64), 64)) * 2, bytes(rng.sample(range(256), 256))):
        writer.block(literals, [], False)
        note(writer.plans[-1])
        assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.check_status()

    assert seen_literal == {0, 1, 2, 3}, seen_literal
    assert seen_table == {0, 1, 2, 3}, seen_table
    assert seen_type == {0, 1, 2}, seen_type
    return writer


def case_decline(rng):
    writer = CaseWriter("decline", "a declined block and its resend, and malformed blocks of each kind")

    # declined for its bound, resent as literals
    text = text_source(rng, 2048)
    writer.parsed(rng, text)
    literals = text_source(rng, 200)
    sequences = [(20, 3, 50 + 7 * index) for index in range(10)]
    original, _ = expand(writer.history, literals, sequences, writer.repeats)
    writer.block(literals, sequences, False, expect_decline=True, expect_reason="bound")
    writer.block(original, [], True, expect_decline=False)
    writer.flush()
    writer.command("P 400")
    writer.apb_read(REG_STATUS, 0, STATUS_ERROR)

    # malformed blocks between frames, each setting the error bit
    malformed = [
        ("literal lengths", text_source(rng, 100), [(60, 10, 50), (60, 10, 50)], None),
        ("match length", text_source(rng, 100), [(10, 2, 50), (10, 20, 60)], None),
        ("offset", text_source(rng, 100), [(10, 20, 0), (10, 20, 60)], None),
        ("sequences", text_source(rng, 600), [(1, 3, 10)] * 513, None),
        ("literal words", text_source(rng, 257 * 16), [(5, 20, 30)], None),
        ("source size", text_source(rng, 2000), [(10, 550, 100)] * 4, None),
        ("literal lengths", text_source(rng, 100), [(60000, 10, 50), (10, 10, 60)], None),
        ("source size", text_source(rng, 100), [(10, 60000, 50), (10, 60000, 60)], None),
    ]

    # literal words with byte counts that only a last word may carry, or none may
    for position, count, sequences in ((2, 9, [(10, 20, 60)]), (1, 0, []), (-1, 20, []), (-1, 0, [(5, 20, 30)]),
                                       (3, 31, [(10, 20, 60)]), (0, 15, [])):
        literals = text_source(rng, 100 if count else 96)
        words = literal_words(literals)
        if count == 0 and position < 0:
            words.append((0, 0))
        words[position] = (count, words[position][1])
        malformed.append(("literal bytes", literals, sequences, words))
    for reason, literals, sequences, words in malformed:
        writer.block(literals, sequences, False, words=words, expect_decline=True, expect_reason=reason)
        writer.check_error()

    # a frame after them
    text_frame(writer, rng, text_source(rng, 6000), 3000)
    writer.flush()
    writer.check_status()
    writer.apb_read(REG_STATUS, 0, STATUS_ERROR)

    # repeat offsets after a resend are those from before the declined block
    repeat_after_resend(writer, rng)
    writer.flush()
    writer.check_status()
    return writer


def repeat_after_resend(writer, rng):
    """A declined block whose sequences would move the repeat offsets, its resend, then a block that
    codes its matches with repeat offsets as they stood before the declined block"""
    writer.use_repeats = True
    writer.parsed(rng, piece_periodic(rng, 1500))
    writer.parsed(rng, piece_runs(rng, 1500))
    before = writer.repeats
    literals = text_source(rng, 200)
    sequences = [(20, 3, 50 + 7 * index) for index in range(10)]
    original, moved = expand(writer.history, literals, sequences, writer.repeats)
    assert moved != before
    writer.block(literals, sequences, False, expect_decline=True, expect_reason="bound")
    writer.block(original, [], False, expect_decline=False)
    assert writer.repeats == before
    sequences = [(4, 120, 1), (0, 90, 1), (6, 110, 3), (5, 100, 2), (0, 80, 3)]
    literals = text_source(rng, 15 + 30)
    assert expand(writer.history, literals, sequences, before)[0] != \
        expand(writer.history, literals, sequences, moved)[0]
    writer.block(literals, sequences, False, expect_decline=False)
    writer.parsed(rng, text_source(rng, 1200), True)
    writer.use_repeats = False


def near_raw(base, low, high, chosen):
    """A 4 KiB literal block whose new Huffman estimate lies low..high bytes below raw"""
    for attempt in range(400):
        skew = 0.5 + attempt * 0.001
        local = random.Random(attempt)
        weights = [1.0 / (index + 1) ** skew for index in range(256)]
        literals = bytes(local.choices(range(256), weights, k=4096))
        encoder = copy.deepcopy(base)
        plan = encoder.build(literals, [], False)
        encoder.encode(plan, 1)
        counts = [0] * 256
        for byte in literals:
            counts[byte] += 1
        lengths = zm.huf_lengths(counts)
        bits = sum(counts[symbol] * lengths[symbol] for symbol in range(256))
        estimate = 10 + len(zm.huf_describe(lengths)) + (bits >> 3) + 4
        huffman = plan["literal_mode"] in (zm.LIT_HUF_NEW, zm.LIT_HUF_REPEAT)
        if low <= 3 + len(literals) - estimate <= high and huffman == chosen:
            return literals
    raise AssertionError("no block %d..%d bytes below raw" % (low, high))


def tag_wrap_source():
    """A table that overflows, then sixteen repeats that each load their own table"""
    rng = random.Random(1)
    letters = list(b"etaoinshrdlcu")
    first = bytes(rng.getrandbits(8) for _ in range(1024)) + bytes(rng.choice(letters) for _ in range(3072))
    blocks = [first]
    for index in range(17):
        shuffled = list(first)
        rng.shuffle(shuffled)
        for _ in range(rng.randint(5, 60)):
            position = rng.randrange(len(shuffled))
            if shuffled[position] in letters:
                shuffled[position] = rng.choice(letters)
        # Skew the last loaded table away from the first block's lengths
        if index == 15:
            shuffled = [ord("u") if byte == ord("e") and rng.random() < 0.5 else byte for byte in shuffled]
        blocks.append(bytes(shuffled))
    return b"".join(blocks)


def case_overflow(rng):
    writer = CaseWriter("overflow", "Huffman streams that outgrow their regions, and blocks near raw size")

    # literal-only block whose fourth stream overflows
    tail = binary_source(rng, 1024)
    literals = skewed_source(rng, 3072, list(b"ab")) + tail
    writer.block(literals, [], False)
    plan = writer.plans[-1]
    assert plan["literal_mode"] == zm.LIT_HUF_NEW and literal_modes(plan) == (zm.BLOCK_RAW, zm.LIT_RAW)

    # the next block asks for the table that never reached the decoder
    literals = skewed_source(rng, 900, list(b"ab")) + bytes(rng.choice(tail) for _ in range(300))
    writer.block(literals, [], False)
    plan = writer.plans[-1]
    assert plan["literal_mode"] == zm.LIT_HUF_REPEAT and plan["emitted_literal_mode"] == zm.LIT_HUF_NEW

    # compressed block whose literals fall back to raw
    sequences = [(0, 5, 3 + 2048 + (index * 37) % 2000) for index in range(400)]
    for random_bytes in range(500, 1500, 100):
        literals = skewed_source(rng, 2096 - random_bytes, list(b"xy")) + binary_source(rng, random_bytes)
        trial = copy.deepcopy(writer.encoder)
        trial_plan = trial.build(literals, sequences, False)
        trial.encode(trial_plan, zm.sequence_bound(sequences)[1])
        if literal_modes(trial_plan) == (zm.BLOCK_COMPRESSED, zm.LIT_RAW) and trial_plan["literal_mode"] != 0:
            break
    writer.block(literals, sequences, False, expect_decline=False)
    plan = writer.plans[-1]
    assert plan["literal_mode"] in (zm.LIT_HUF_NEW, zm.LIT_HUF_REPEAT), plan["literal_mode"]
    assert literal_modes(plan) == (zm.BLOCK_COMPRESSED, zm.LIT_RAW)

    # within 16 bytes of raw, inside the pricing margin, and just fitting
    writer.block(near_raw(writer.encoder, 1, 16, False), [], False)
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.block(near_raw(writer.encoder, 65, 90, True), [], False)
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.block(near_raw(writer.encoder, 250, 400, True), [], True)
    assert writer.plans[-1]["emitted_literal_mode"] in (zm.LIT_HUF_NEW, zm.LIT_HUF_REPEAT)

    # sixteen repeats that load their own tables after an overflow: the build tag wraps
    source = tag_wrap_source()
    for start in range(0, len(source), 4096):
        writer.block(source[start:start + 4096], [], start + 4096 >= len(source))
    plan = writer.plans[-1]
    assert plan["literal_mode"] == zm.LIT_HUF_REPEAT and plan["emitted_literal_mode"] == zm.LIT_HUF_NEW

    # a new table lost to a fallback beside sequences, then a block priced with it, first while the
    # lost table's block still encodes and then after it has drained
    for drained in (False, True):
        lost_table_pair(writer, rng, drained)
    writer.flush()
    writer.check_status()
    return writer


def lost_table_pair(writer, rng, drained):
    """A compressed block that chooses a new table and falls back to raw literals, then a compressed block
    that the build prices with that table, which the encode stage must not repeat"""
    sequences = [(3536 if index == 0 else 0, 14, 3 + 1024 + (index * 53) % 1500) for index in range(40)]
    for random_bytes in range(700, 1400, 50):
        tail = binary_source(rng, random_bytes)
        literals = skewed_source(rng, 3536 - random_bytes, list(b"xy")) + tail
        trial = copy.deepcopy(writer.encoder)
        trial_plan = trial.build(literals, sequences, False)
        trial.encode(trial_plan, zm.sequence_bound(sequences)[1])
        if trial_plan["literal_mode"] == zm.LIT_HUF_NEW and trial_plan["emitted_literal_mode"] == zm.LIT_RAW:
            break
    writer.block(literals, sequences, False, expect_decline=False)
    plan = writer.plans[-1]
    assert plan["literal_mode"] == zm.LIT_HUF_NEW and literal_modes(plan) == (zm.BLOCK_COMPRESSED, zm.LIT_RAW)
    if drained:
        writer.flush()
    follow = skewed_source(rng, 500, list(b"xy")) + bytes(rng.choice(tail) for _ in range(150))
    follow_sequences = [(6, 8, 3 + 700 + 11 * index) for index in range(60)]
    writer.block(follow, follow_sequences, False, expect_decline=False)
    plan = writer.plans[-1]
    assert plan["literal_mode"] == zm.LIT_HUF_REPEAT and plan["emitted_literal_mode"] == zm.LIT_HUF_NEW


def small_huffman(rng, size, alphabet):
    """Literals over a few symbols, one of them frequent, so that Huffman pays from about 90 bytes"""
    weights = [6] + [1] * (len(alphabet) - 1)
    return bytes(rng.choices(alphabet, weights, k=size))


def long_codes(rng, size):
    """Literals whose rare symbols get 10- and 11-bit codes"""
    common = rng.sample(range(256), 6)
    return bytes(rng.choice(common) if rng.random() < 0.55 else rng.randrange(256) for _ in range(size))


def huffman_corners(writer, rng):
    """Short Huffman streams: literal counts at HUF_MIN, the smallest blocks that pay for Huffman, back to
    back with new and repeat tables, beside sequences, and streams of long codes"""
    writer.apb_write(REG_HUF_MIN, 100)
    writer.sync(rewrite=False)
    for size in (99, 100, 101, 102, 103):
        local = random.Random(size)
        writer.block(small_huffman(local, size, local.sample(range(256), 2)), [], False)
    writer.flush()
    writer.apb_write(REG_HUF_MIN, 16)
    writer.sync(rewrite=False)

    # the smallest Huffman blocks, back to back
    modes = set()
    alphabet = None
    for index, size in enumerate(list(range(86, 100)) + [105, 117, 129, 141]):
        if index % 3 == 0:
            alphabet = rng.sample(range(256), rng.choice((2, 3, 4)))
        writer.block(small_huffman(rng, size, alphabet), [], False)
        modes.add(writer.plans[-1]["emitted_literal_mode"])
    assert {zm.LIT_HUF_NEW, zm.LIT_HUF_REPEAT} <= modes, modes

    # short streams beside the sequence encoder
    for size in (90, 110, 130, 150):
        literals = small_huffman(rng, size, rng.sample(range(256), 2))
        sequences = [(size // 30, 20 + index, 40 + 13 * index) for index in range(30)]
        writer.block(literals, sequences, False, expect_decline=False)

    # long codes, so the lanes fill their words fast and meet at the output buffer
    for size in (400, 1200, 3000):
        writer.block(long_codes(rng, size), [], False)
    literals = long_codes(rng, 1600)
    sequences = [(6, 4 + index % 9, 30 + index) for index in range(250)]
    writer.block(literals, sequences, False, expect_decline=False)
    writer.flush()
    writer.apb_write(REG_HUF_MIN, RESET_BANK[REG_HUF_MIN])
    writer.sync(rewrite=False)


def case_backpressure(rng):
    writer = CaseWriter("backpressure", "random out_ready and source gaps over blocks of every type, and "
                                        "short Huffman streams")
    writer.command("Y 35 11")
    text_frame(writer, rng, text_source(rng, 4096), 4096, last=False)
    writer.block(binary_source(rng, 1000), [], False)
    writer.block(b"r" * 500, [], False)
    writer.command("V 60 5")
    writer.block(text_source(rng, 1500), [], False)
    text_frame(writer, rng, text_source(rng, 3000), 3000, last=False)
    writer.command("Y 6 12")
    writer.block(text_source(rng, 800), [], False)
    writer.command("V 100 0")
    writer.command("Y 70 13")
    text_frame(writer, rng, text_source(rng, 4096), 2048)
    writer.flush()
    writer.command("Y 40 14")
    huffman_corners(writer, rng)
    writer.command("Y 100 0")
    huffman_corners(writer, rng)
    writer.block(b"", [], True)
    writer.flush()
    writer.check_status()
    return writer


def case_reset_core(rng):
    writer = CaseWriter("reset_core", "core reset alone in mid-traffic, and a transfer offered as it falls")
    writer.apb_write(REG_HUF_MIN, 0x100)
    writer.apb_write(REG_CTRL, 0xD)
    writer.sync(rewrite=False)
    writer.read_bank()
    writer.contrast(zm.DEFAULT_CONFIG)

    # reset during the drain of a block
    text_frame(writer, rng, text_source(rng, 3 * 4096), 4096, last=False)
    writer.reset("core", wait=3, hold=20, trigger=1)
    text_frame(writer, rng, text_source(rng, 2048), 2048, last=False)
    writer.block(text_source(rng, 150), [], False)
    text_frame(writer, rng, text_source(rng, 2048), 2048)
    writer.flush()
    writer.read_bank()
    writer.check_status()
    writer.end_contrast()

    # reset in mid-intake while a literal word is offered
    writer.parsed(rng, text_source(rng, 2048))
    source = text_source(rng, 3000)
    literals, sequences = parse(source, 0, len(source), rng)
    writer.cut(literals, sequences[:len(sequences) // 2], 5)
    writer.reset("core", wait=0, hold=12)
    text_frame(writer, rng, text_source(rng, 4096), 2048)
    writer.flush()
    writer.check_status()

    # core resets at each phase of a copy
    copy_resets(writer, rng, "core", (0, 2, 5, 9, 14, 20, 28, 40))

    # a core reset alone clears the error bit, the ratio and the counts that the APB side shows
    writer.parsed(rng, text_source(rng, 1500))
    writer.block(text_source(rng, 100), [(60, 10, 50), (60, 10, 50)], False, expect_decline=True,
                 expect_reason="literal lengths")
    writer.flush()
    writer.apb_poll(REG_STATUS, STATUS_ERROR, STATUS_ERROR)
    writer.check_status()
    writer.reset("core", wait=30, hold=8)
    writer.apb_poll(REG_STATUS, 0xFF00 | STATUS_ERROR, 0)
    writer.apb_poll(REG_BLOCKS, 0xFFFFFFFF, 0)
    writer.parsed(rng, text_source(rng, 1500), True)
    writer.flush()
    writer.check_status()

    # a core reset after a block that leaves sequence tables to repeat: the next block may not repeat them
    plan = writer.parsed(rng, text_source(rng, 2048))
    assert any(value[0] != zm.MODE_REPEAT for value in plan["tables"].values())
    writer.flush()
    writer.reset("core", wait=10, hold=8)
    literals = text_source(rng, 200)
    sequences = [(30, 100, 30 + 3), (45, 120, 77 + 3), (35, 90, 150 + 3), (50, 110, 33 + 3), (40, 80, 301 + 3)]
    writer.block(literals, sequences, False, expect_decline=False)
    assert any(value[0] == zm.MODE_PREDEFINED for value in writer.plans[-1]["tables"].values())
    writer.flush()
    writer.check_status()
    return writer


def case_reset_apb(rng):
    writer = CaseWriter("reset_apb", "APB reset alone in mid-traffic; the core keeps its copy")
    writer.apb_write(REG_CTRL, 0xD)
    writer.apb_write(REG_HUF_MIN, 0x30)
    writer.apb_write(REG_DEPTH_THRESH, 0x20100804)
    writer.apb_write(REG_DEPTH_LEVEL, 0x0005678A)
    writer.sync(rewrite=False)
    writer.read_bank()
    writer.allow(bank_config(RESET_BANK))

    # traffic that either bank encodes alike
    text_frame(writer, rng, text_source(rng, 4096), 2048, last=False)
    writer.block(skewed_source(rng, 1500, list(range(64, 96))), [], False)
    writer.reset("apb", wait=150, hold=40)
    writer.block(binary_source(rng, 700), [], False)
    text_frame(writer, rng, text_source(rng, 4096), 2048)
    writer.apb_read(REG_ID, ID_VALUE)
    writer.read_bank()
    writer.block(skewed_source(rng, 1200, list(range(32, 40))), [], False)
    text_frame(writer, rng, text_source(rng, 2048), 2048)
    writer.flush()
    writer.check_status()

    # the reset values reach the core with a copy
    writer.sync()
    text_frame(writer, rng, text_source(rng, 2048), 2048)
    writer.flush()
    writer.check_status()

    # an APB reset alone clears the APB copy of the status, which the core then sends again
    writer.block(text_source(rng, 100), [(10, 2, 50), (10, 20, 60)], False, expect_decline=True,
                 expect_reason="match length")
    writer.flush()
    writer.apb_poll(REG_STATUS, STATUS_ERROR, STATUS_ERROR)
    writer.check_status()
    writer.reset("apb", wait=30, hold=20)
    writer.check_status()
    writer.check_error()

    # blocks built while the APB side is held in reset use the core's copy
    writer.apb_write(REG_HUF_MIN, 0x1000)
    writer.sync(rewrite=False)
    writer.contrast(bank_config(RESET_BANK))
    writer.reset("apb", wait=0, hold=3000, during=2)
    writer.block(text_source(rng, 1500), [], False)
    writer.block(text_source(rng, 2500), [], False)
    writer.end_contrast()
    writer.flush()
    writer.sync()
    writer.read_bank()

    # a core reset inside an APB reset: the intake waits for the first copy, which carries the reset values
    writer.apb_write(REG_HUF_MIN, 0x1000)
    writer.apb_write(REG_CTRL, 0xB)
    writer.sync(rewrite=False)
    writer.contrast(bank_config(writer.bank))
    writer.reset("apb", wait=0, hold=4000, during=2)
    writer.reset("core", wait=40, hold=10, shadows=bank_config(RESET_BANK))
    writer.block(text_source(rng, 1500), [], False)
    writer.parsed(rng, text_source(rng, 2500))
    writer.end_contrast()
    writer.flush()
    writer.read_bank()
    writer.check_status()

    # a pulse that no apb_pclk edge sees still resets the bank
    writer.apb_write(REG_DEPTH_LEVEL, 0x00012345)
    writer.apb_read(REG_DEPTH_LEVEL, 0x00012345)
    writer.reset("apb", wait=20, hold=-1, address=REG_DEPTH_LEVEL)
    writer.read_bank()

    # APB resets at each phase of a copy
    copy_resets(writer, rng, "apb", (0, 8, 16, 24, 32, 40, 56))

    # the same with a slow core clock
    slow_copy_resets(writer, rng, 32)
    writer.check_status()

    # APB resets just after a write has started a copy
    pending_copy_resets(writer, rng, 12)
    writer.check_status()
    return writer


def pending_copy_resets(writer, rng, count):
    """APB resets that fall just after a write has started a copy and stay low while a block is built,
    with clk slower than apb_pclk, so that the core can still see the request after the reset edge.
    The core must build with its old bank or the written one, which encode alike here, and never with
    reset values or a mix of the two."""
    held = {**RESET_BANK, REG_CTRL: 0xB, REG_HUF_MIN: 0x1000}
    for index in range(count):
        writer.flush()
        for address in (REG_CTRL, REG_HUF_MIN):
            writer.apb_write(address, held[address])
        writer.sync(rewrite=False)
        writer.command("G %d" % rng.randint(10000, 19000))
        writer.contrast(bank_config(RESET_BANK))
        writer.contrast(bank_config({**held, REG_CTRL: RESET_BANK[REG_CTRL]}))
        writer.contrast(bank_config({**held, REG_HUF_MIN: RESET_BANK[REG_HUF_MIN]}))
        writer.apb_write(REG_DEPTH_LEVEL, 0x00010000 + 0x111 * index)
        writer.reset("apb", wait=0, hold=2000, during=1)
        literals = text_source(rng, 600)
        sequences = [(7, 4 + index % 9, 40 + 13 * index) for index in range(80)]
        writer.block(literals, sequences, False, expect_decline=False)
        writer.end_contrast()
        writer.flush()
        writer.command("G 0")
    writer.sync()


def huf_min_blocks(writer, rng, huf_min):
    """Text blocks just under and over HUF_MIN, and halfway down to its reset value"""
    for size in (huf_min - 40, huf_min + 40, (RESET_BANK[REG_HUF_MIN] + huf_min) // 2):
        writer.block(text_source(rng, size), [], False)


def copy_resets(writer, rng, kind, waits):
    """Resets one domain at several phases of the copy that an APB write starts, then checks through
    the output that the core ends up with the bank's values and with no other"""
    for index, wait in enumerate(waits):
        writer.flush()
        previous = dict(writer.bank)
        first = 0x1000 + 0x100 * index
        final = 0x300 + 0x40 * index
        writer.apb_write(REG_HUF_MIN, first)
        if kind == "apb" and index % 2:
            writer.reset("apb", wait=wait, hold=index - 2, address=REG_HUF_MIN, write=final)
        elif kind == "apb":
            writer.reset("apb", wait=wait, hold=3, address=REG_HUF_MIN)
            writer.apb_write(REG_HUF_MIN, final)
        else:
            writer.reset("core", wait=wait, hold=6)
            writer.apb_write(REG_HUF_MIN, final)
        writer.sync(rewrite=False)
        for other in (previous, {**previous, REG_HUF_MIN: first}, RESET_BANK):
            if output_fields(bank_config(other)) != output_fields(bank_config(writer.bank)):
                writer.contrast(bank_config(other))
        huf_min_blocks(writer, rng, final)
        writer.end_contrast()
    writer.flush()
    writer.check_status()


def slow_copy_resets(writer, rng, count):
    """Short APB resets during a copy, with clk slower than apb_pclk at many periods and phases, since the
    crossing must not depend on the ratio of the two clocks. The copy that follows the release must
    bring the reset values to the core."""
    for _ in range(count):
        writer.command("G %d" % rng.randint(10000, 19000))
        writer.apb_write(REG_HUF_MIN, 0x1000)
        writer.sync(rewrite=False)
        writer.apb_write(REG_HUF_MIN, 0x1100)
        writer.reset("apb", wait=rng.randint(1, 4), hold=-1, address=REG_HUF_MIN)
        writer.sync(rewrite=False)
        writer.contrast(bank_config({**RESET_BANK, REG_HUF_MIN: 0x1000}))
        writer.contrast(bank_config({**RESET_BANK, REG_HUF_MIN: 0x1100}))
        writer.block(text_source(rng, 600), [], False)
        writer.end_contrast()
        writer.flush()
    writer.command("G 0")


def case_reset_hist(rng):
    writer = CaseWriter("reset_hist", "core reset in mid-intake, then blocks that need clean histograms")
    text_frame(writer, rng, text_source(rng, 2048), 2048, last=False)

    # cut a block of capitals after 40 words, then literals without them
    capitals = skewed_source(rng, 2048, list(b"ABCDEFGHIJKLMNOP"))
    writer.cut(capitals, [], 40)
    writer.reset("core", wait=0, hold=10)
    writer.block(text_source(rng, 1800), [], False)
    assert writer.plans[-1]["emitted_literal_mode"] == zm.LIT_HUF_NEW
    writer.flush()

    # reset again during the sweep that follows a release
    writer.cut(capitals, [], 1)
    writer.reset("core", wait=0, hold=6)
    writer.reset("core", wait=20, hold=4)
    writer.block(text_source(rng, 1800), [], True)
    assert writer.plans[-1]["emitted_literal_mode"] == zm.LIT_HUF_NEW
    text_frame(writer, rng, text_source(rng, 4096), 4096)
    writer.flush()
    writer.check_status()
    return writer


def case_apb(rng):
    writer = CaseWriter("apb", "APB registers, writes during traffic and during a pending copy")

    # reset values, unmapped addresses, read-back
    writer.apb_read(REG_ID, ID_VALUE)
    writer.read_bank()
    writer.apb_poll(REG_STATUS, STATUS_PENDING, 0)
    writer.apb_read(REG_STATUS, 0, STATUS_ERROR | STATUS_PENDING)
    writer.apb_read(REG_BLOCKS, 0)
    writer.apb_read(0x01C, 0, error=1)
    writer.apb_read(0xFFC, 0, error=1)
    writer.apb_write(0x020, 0xFFFFFFFF, error=1)
    for address in sorted(RESET_BANK):
        writer.apb_write(address, 0xFFFFFFFF)
    writer.read_bank()
    for address in sorted(RESET_BANK):
        writer.apb_write(address, RESET_BANK[address])
    writer.sync(rewrite=False)
    writer.read_bank()

    # depth settings written while blocks flow
    text = text_source(rng, 3 * 2048)
    writer.parsed(rng, text[:2048])
    writer.apb_write(REG_DEPTH_THRESH, 0x08040201)
    writer.apb_read(REG_DEPTH_THRESH, 0x08040201)
    writer.parsed(rng, text[2048:4096])
    writer.apb_write(REG_DEPTH_LEVEL, 0x0009ABCD)
    writer.apb_read(REG_STATUS, 0, STATUS_ERROR)
    writer.parsed(rng, text[4096:], True)
    writer.sync()
    writer.check_status()

    # Huffman off
    writer.apb_write(REG_CTRL, 0xE)
    writer.contrast(bank_config({**writer.bank, REG_CTRL: 0xF}))
    writer.sync(rewrite=False)
    text_frame(writer, rng, text_source(rng, 4096), 2048)
    assert all(plan["emitted_literal_mode"] in (zm.LIT_RAW, zm.LIT_RLE) for plan in writer.plans[-2:])
    writer.end_contrast()

    # a second write while the first copy is pending
    writer.flush()
    first = {**writer.bank, REG_CTRL: 0xB}
    second = {**first, REG_HUF_MIN: 0x200}
    writer.contrast(bank_config(first))
    writer.contrast(bank_config({**writer.bank, REG_HUF_MIN: 0x200}))
    writer.apb_write(REG_CTRL, 0xB)
    writer.apb_write(REG_HUF_MIN, 0x200)
    assert writer.bank == second
    writer.sync(rewrite=False)
    text = text_source(rng, 1200)
    text_frame(writer, rng, text, 1200, last=False)
    writer.block(text_source(rng, 300), [], False)
    text_frame(writer, rng, text_source(rng, 4096), 4096)
    writer.end_contrast()
    writer.flush()
    writer.read_bank()
    writer.check_status()
    clears_in_one_copy(writer, rng)
    return writer


def clears_in_one_copy(writer, rng):
    """A malformed block sets the error bit, a write of DEPTH_LEVEL's own value starts a copy, and two
    writes of 1 to STATUS bit 0 follow it with no idle APB cycle: each completed write clears the error,
    so STATUS shows the pending copy alone and then 0"""
    writer.flush()
    sequences = [(10, 20, 0)] + [(8, 12, 4 + index) for index in range(29)]
    writer.block(text_source(rng, 300), sequences, False, expect_decline=True, expect_reason="offset")
    writer.flush()
    writer.apb_poll(REG_STATUS, STATUS_ERROR | STATUS_PENDING, STATUS_ERROR)
    writer.apb_write(REG_DEPTH_LEVEL, writer.bank[REG_DEPTH_LEVEL])
    writer.apb_write_next(REG_STATUS, STATUS_ERROR)
    writer.apb_write_next(REG_STATUS, STATUS_ERROR)
    writer.apb_read(REG_STATUS, STATUS_PENDING, STATUS_ERROR | STATUS_PENDING)
    writer.apb_poll(REG_STATUS, STATUS_PENDING, 0)
    writer.command("P 400")
    writer.apb_read(REG_STATUS, 0, STATUS_ERROR | STATUS_PENDING)


def piece_runs(rng, size):
    """Long repeats of earlier stretches: long matches at large offsets"""
    base = text_source(rng, 512)
    out = bytearray(base)
    while len(out) < size:
        start = rng.randrange(0, len(out) - 64)
        out += out[start:start + rng.randint(40, 200)]
        out += binary_source(rng, rng.randint(1, 6))
    return bytes(out[:size])


def piece_sparse(rng, size):
    """Random bytes with a few short repeats: long literal lengths"""
    out = bytearray(binary_source(rng, 300))
    while len(out) < size:
        out += binary_source(rng, rng.randint(60, 300))
        start = rng.randrange(0, len(out) - 8)
        out += out[start:start + rng.randint(4, 8)]
    return bytes(out[:size])


def piece_periodic(rng, size):
    """Short periods: tiny offsets and many short matches"""
    out = bytearray()
    while len(out) < size:
        period = bytes(rng.choice(b"abcdefgh") for _ in range(rng.randint(2, 5)))
        out += period * rng.randint(2, 6)
        out += bytes([rng.randrange(256)])
    return bytes(out[:size])


def code_value(rng, bases, bits, code, limit):
    """A length of one literal-length or match-length code, at most limit"""
    low = bases[code]
    high = min(low + (1 << bits[code]) - 1, limit)
    return rng.randint(low, high)


def range_blocks(writer, rng):
    """Blocks whose sequences carry every literal-length code up to 30 and match-length code up to 47"""
    long_literals = [code_value(rng, zm.LL_BASE, zm.LL_BITS, code, 2600) for code in range(0, 31)]
    long_matches = [code_value(rng, zm.ML_BASE, zm.ML_BITS, code, 2600) for code in range(0, 48)]
    rng.shuffle(long_literals)
    rng.shuffle(long_matches)

    # Pack runs and matches into blocks of at most 3,496 source bytes
    pairs = []
    while long_literals or long_matches:
        literal_length = long_literals.pop() if long_literals else rng.randint(0, 15)
        match_length = long_matches.pop() if long_matches else rng.randint(40, 300)
        pairs.append((literal_length, match_length))
    pairs.sort(key=lambda pair: -(pair[0] + pair[1]))
    blocks = []
    room = zm.MAX_SOURCE - 600
    for literal_length, match_length in pairs:
        for block in blocks:
            if sum(a + b for a, b in block) + literal_length + match_length <= room:
                block.append((literal_length, match_length))
                break
        else:
            blocks.append([(literal_length, match_length)])

    # Add one long match where the match lengths fall short of the intake bound
    for block in blocks:
        sequences = [(a, b, 1 << 16) for a, b in block] + [(0, 600, 1 << 16)]
        size, _ = zm.sequence_bound(sequences)
        short = size + 3 - sum(sequence[1] for sequence in sequences[:-1])
        if short > 0:
            block.append((0, short + 3 + 40))
    if len(blocks) % 2 == 0:
        blocks.append([(rng.randint(1, 15), rng.randint(100, 400))])

    # Send the set twice, so every code lands in both code-histogram banks
    for _ in range(2):
        for block in blocks:
            sequences = []
            literals = bytearray()
            position = len(writer.history)
            for literal_length, match_length in block:
                literals += text_source(rng, literal_length)
                position += literal_length
                offset = rng.randint(1, min(position, 60000))
                sequences.append((literal_length, match_length, offset + 3))
                position += match_length
            writer.block(bytes(literals), sequences, False, expect_decline=False)


def reference_blocks(writer, rng, rounds=2):
    """A frame after a 64 MiB reference prefix, with offsets across all of it: blocks of 100 short
    matches over a narrow band of offset codes each (a new offset table) and blocks of eight long matches
    (predefined or repeat tables), with repeat offsets among them"""
    writer.reference(REFERENCE_SIZE, 9)
    bands = [range(0, 7), range(6, 13), range(12, 19), range(18, 23), range(22, REFERENCE_CODES + 1)]
    plans = [(band, True) for band in bands] + [(range(0, REFERENCE_CODES + 1), False)] * 2
    for round_index in range(rounds):
        for index, (band, dense) in enumerate(plans):
            count = 100 if dense else 8
            match_length = 35 if dense else 510
            lengths = [1] * count if dense else [4, 0, 2, 0, 4, 2, 2, 2]
            literals = binary_source(rng, sum(lengths))
            position = len(writer.history)
            repeats = writer.repeats
            sequences = []
            for literal_length in lengths:
                position += literal_length
                code = rng.choice(band)
                if code <= 1:
                    value = rng.randint(1, 3)
                    offset, _ = resolve_offset(repeats, literal_length, value)
                    if not 0 < offset <= position:
                        value = 4
                else:
                    value = rng.randint(1 << code, min((2 << code) - 1, position + 3))
                _, repeats = resolve_offset(repeats, literal_length, value)
                sequences.append((literal_length, match_length, value))
                position += match_length
            final = round_index == rounds - 1 and index == len(plans) - 1
            writer.block(literals, sequences, final, expect_decline=False)
            if dense:
                assert writer.plans[-1]["tables"]["of"][0] == zm.MODE_FSE, (writer.name, "offset table not new")


def case_backtoback(rng):
    writer = CaseWriter("backtoback", "back-to-back blocks with different code distributions, repeat "
                                      "offsets, long literal runs and matches, and offsets across a 64 MiB reference")
    makers = [text_source, piece_runs, piece_sparse, piece_periodic]
    sizes = [1500, 2500, 1800, 1200, 3000, 1000, 2200, 1600]
    for index, size in enumerate(sizes):
        data = makers[index % len(makers)](rng, size)
        writer.parsed(rng, data, index == len(sizes) - 1)
    writer.flush()
    writer.check_status()

    # the same sources with repeat offsets
    writer.use_repeats = True
    for index, size in enumerate(sizes):
        data = makers[(index + 1) % len(makers)](rng, size)
        writer.parsed(rng, data)

    # every literal-length and match-length code that a block can carry
    range_blocks(writer, rng)
    writer.parsed(rng, text_source(rng, 2000), True)
    writer.quiet()

    # offsets across a 64 MiB reference
    reference_blocks(writer, rng)
    writer.flush()
    writer.check_status()
    return writer


def workload_source():
    return text_source(random.Random(2024), 18 * 4096)


def case_workload(rng):
    writer = CaseWriter("workload", "eighteen 4 KiB blocks of text from a full-rate source")
    send_source(writer, rng, workload_source())
    writer.flush()
    writer.interval("block_interval", 2)
    writer.check_status()
    return writer


def case_paced(rng):
    writer = CaseWriter("paced", "the workload's blocks, each delivered over 1,816 cycles")
    writer.command("T 1816")
    send_source(writer, rng, workload_source())
    writer.flush()
    writer.interval("paced_block_interval", 2, delivery=1816)
    writer.check_status()
    return writer


def case_lanes_two(rng):
    writer = CaseWriter("lanes_two", "Huffman blocks for the bench at two lanes, whose passes take streams 1 and 2, "
                        "then 3 and 4")
    writer.block(text_source(rng, 100), [], False, expect_decline=False)
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RAW, zm.LIT_RAW)
    writer.block(text_source(rng, 500), [], False, expect_decline=False)
    assert literal_modes(writer.plans[-1]) == (zm.BLOCK_COMPRESSED, zm.LIT_HUF_NEW)
    seen = set()
    for plan in text_frame(writer, rng, text_source(rng, 5 * 2048), 2048, last=False):
        seen.add(plan["emitted_literal_mode"])
    for plan in text_frame(writer, rng, skewed_source(rng, 3 * 4096, list(range(40, 120))), 4096, last=False):
        seen.add(plan["emitted_literal_mode"])
    repeated = skewed_source(rng, 3000, list(range(60, 90)))
    for _ in range(2):
        writer.block(repeated, [], False, expect_decline=False)
        seen.add(writer.plans[-1]["emitted_literal_mode"])
    writer.parsed(rng, text_source(rng, 4096), True)
    assert {zm.LIT_HUF_NEW, zm.LIT_HUF_REPEAT} <= seen, seen
    writer.flush()
    writer.check_status()
    clears_in_one_copy(writer, rng)
    return writer


def case_reset_copy(rng):
    writer = CaseWriter("reset_copy", "blocks offered at once after rst_n use the settings of the bank, and "
                        "STATUS after apb_presetn shows the error with the ratio")
    settings_after_core_reset(writer, rng)
    status_after_apb_reset(writer, rng)
    settings_in_one_copy(writer, rng)
    return writer


def settings_after_core_reset(writer, rng):
    """Blocks of no literals and five sequences offered at once after rst_n pulses, with CTRL 0 and
    DEPTH_LEVEL 0x00033333 in the bank: the reset values would give another depth and offset table"""
    writer.apb_write(REG_CTRL, 0x0)
    writer.apb_write(REG_DEPTH_LEVEL, 0x00033333)
    writer.sync(rewrite=False)
    for hold in (19, 3, 40):
        writer.reset("core", wait=0, hold=hold)
        writer.reference(256, hold)
        writer.block(b"", [(0, 34, 1), (0, 34, 2), (0, 34, 1), (0, 34, 2), (0, 34, 1)], False,
                     expect_decline=False)
        assert writer.plans[-1]["tables"]["of"][0] == zm.MODE_PREDEFINED
        writer.parsed(rng, text_source(rng, 300))
        writer.flush()
        writer.check_status()


def status_after_apb_reset(writer, rng):
    """APB resets at 15 points of an RLE block's pricing with the error bit set, and STATUS read back
    to back after each"""
    writer.apb_write(REG_CTRL, RESET_BANK[REG_CTRL])
    writer.apb_write(REG_DEPTH_LEVEL, RESET_BANK[REG_DEPTH_LEVEL])
    writer.sync(rewrite=False)
    for wait in range(0, 150, 10):
        writer.block(text_source(rng, 100), [(10, 20, 0), (10, 20, 60)], False, expect_decline=True,
                     expect_reason="offset")
        writer.flush()
        writer.apb_poll(REG_STATUS, STATUS_ERROR, STATUS_ERROR)
        writer.apb_write(REG_STATUS, STATUS_ERROR)
        writer.apb_poll(REG_STATUS, STATUS_ERROR | STATUS_PENDING, 0)
        writer.command("P 200")
        writer.block(text_source(rng, 100), [(10, 20, 0), (10, 20, 60)], False, expect_decline=True,
                     expect_reason="offset")
        writer.flush()
        writer.apb_poll(REG_STATUS, STATUS_ERROR, STATUS_ERROR)
        writer.block(b"a" * 377, [], False, expect_decline=False)
        assert literal_modes(writer.plans[-1]) == (zm.BLOCK_RLE, zm.LIT_RLE)
        writer.command("X apb %d 0 %03x ffffffff %08x" % (wait, REG_STATUS, STATUS_PENDING))
        writer.apb_run(REG_STATUS, 60, STATUS_PENDING, (writer.plans[-1]["ratio"] << 8) | STATUS_ERROR)
        writer.flush()
        writer.check_status()


def settings_in_one_copy(writer, rng):
    """Blocks built while one copy brings a new HUF_MIN and a new CTRL together. rst_n holds the copy
    of a DEPTH_THRESH write pending while both writes land, so the next copy carries both, and the
    sequence count moves the build start across that copy's arrival a cycle at a time. Either whole
    bank gives raw literals, while the new HUF_MIN with the old CTRL would give Huffman literals"""
    old_bank = {REG_CTRL: 0xF, REG_HUF_MIN: 0x1000}
    new_bank = {REG_CTRL: 0xE, REG_HUF_MIN: 0x40}
    for address in (REG_HUF_MIN, REG_CTRL):
        writer.apb_write(address, old_bank[address])
    writer.sync(rewrite=False)
    literals = skewed_source(rng, 100, list(b"abc"))
    mixed = dict(bank_config(writer.bank), huf_min=new_bank[REG_HUF_MIN])
    for count in range(8, 96):
        sequences = [(1, 40 if index % 3 else 43, 4 + index % 5) for index in range(count)]
        writer.reset("core", wait=0, hold=300)
        writer.lines.append("W %03x %08x 0" % (REG_DEPTH_THRESH, writer.bank[REG_DEPTH_THRESH]))
        for address in (REG_HUF_MIN, REG_CTRL):
            writer.lines.append("W %03x %08x 0" % (address, new_bank[address]))
            writer.bank[address] = new_bank[address]
        writer.allow(bank_config(writer.bank))
        writer.block(literals, sequences, False, expect_decline=False)
        assert writer.plans[-1]["literal_mode"] == zm.LIT_RAW
        other = zm.Encoder(mixed).build(literals, sequences, False)
        assert other["literal_mode"] != zm.LIT_RAW
        writer.flush()
        writer.sync(rewrite=False)
        for address in (REG_CTRL, REG_HUF_MIN):
            writer.apb_write(address, old_bank[address])
        writer.sync(rewrite=False)
    writer.check_status()


CASES = [case_modes, case_decline, case_overflow, case_backpressure, case_reset_core, case_reset_apb,
         case_reset_hist, case_apb, case_backtoback, case_workload, case_paced, case_lanes_two,
         case_reset_copy]
BAD_CASE = "roundtrip_bad"


# Round trip of the written files


def framed(data, source_size):
    """Frame header for the round trip: no content size and no checksum, with a window of at least
    1 MiB that covers the whole frame and its reference prefix, so that every offset lies inside it"""
    window_log = max(20, (max(source_size, 1) - 1).bit_length())
    assert window_log <= 27, "zstd -d takes windows up to 128 MiB without --memory"
    return bytes([0x28, 0xB5, 0x2F, 0xFD, 0x00, (window_log - 10) << 3]) + data


def decompress(data, prefix=b""):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "frame.zst")
        with open(path, "wb") as handle:
            handle.write(data)
        command = ["zstd", "-d", "-c", "-q", path]
        if prefix:
            reference = os.path.join(folder, "reference")
            with open(reference, "wb") as handle:
                handle.write(prefix)
            command[1:1] = ["--patch-from=" + reference]
        result = subprocess.run(command, capture_output=True)
        if result.returncode != 0:
            raise AssertionError("zstd: " + result.stderr.decode().strip())
        return result.stdout


def read_frames(path):
    """Frames of a case file: (output bytes, blocks sent, closed by a last block, reference prefix)"""
    frames = []
    output = bytearray()
    blocks = []
    block = None
    cut = False
    prefix = b""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            kind = fields[0]
            where = "%s:%d" % (path, number)
            if kind == "B":
                assert block is None, where
                block = {"last": int(fields[2]), "declined": int(fields[3]), "words": int(fields[4]),
                         "count": int(fields[5]), "literals": bytearray(), "sequences": [], "out": bytearray(),
                         "seen_words": 0, "cut": cut}
                cut = False
            elif kind == "L":
                count, value = int(fields[1], 16), int(fields[3], 16)
                assert block["declined"] or (count <= 16 and (count == 16 or fields[2] == "1")), where
                block["literals"] += value.to_bytes(16, "little")[:count]
                block["seen_words"] += 1
            elif kind == "S":
                value = int(fields[1], 16)
                block["sequences"].append((value & 0xFFFF, (value >> 16) & 0xFFFF, value >> 32))
            elif kind == "O":
                count, value = int(fields[1], 16), int(fields[3], 16)
                assert 1 <= count <= 16, where
                block["out"] += value.to_bytes(16, "little")[:count]
            elif kind == "E":
                assert block["seen_words"] == block["words"], where
                assert len(block["sequences"]) == block["count"], where
                if not block["declined"] and not block["cut"]:
                    assert block["out"], where
                    output += block["out"]
                    blocks.append((bytes(block["literals"]), block["sequences"]))
                    if block["last"]:
                        frames.append((bytes(output), blocks, True, prefix))
                        output, blocks, prefix = bytearray(), [], b""
                else:
                    assert not block["out"], where
                block = None
            elif kind == "C":
                cut = True
            elif kind == "X" and fields[1] == "core":
                if blocks:
                    frames.append((bytes(output), blocks, False, prefix))
                output, blocks, prefix = bytearray(), [], b""
            elif kind == "H":
                assert not blocks, where
                prefix = reference_prefix(int(fields[1], 16), int(fields[2]))
            elif kind in ("D", "R", "X", "W", "I", "Q", "U", "P", "F", "T", "Y", "V", "Z", "G", "N", "M", "J"):
                pass
            else:
                raise AssertionError("%s: unknown line" % where)
    if blocks:
        frames.append((bytes(output), blocks, False, prefix))
    return frames


def check_file(path):
    """Every frame of the expected output decompresses to the source that the blocks describe"""
    frames = read_frames(path)
    for index, (data, blocks, closed, prefix) in enumerate(frames):
        if not closed:
            data += b"\x01\x00\x00"
        source = rebuild(blocks, prefix)
        if decompress(framed(data, len(prefix) + len(source)), prefix) != source:
            raise AssertionError("%s: frame %d decompresses to other bytes" % (path, index))
    return len(frames)


def write_bad_case(folder):
    """A copy of the modes case with one output byte altered, which the round trip must reject"""
    with open(os.path.join(folder, "modes.vec")) as handle:
        lines = handle.read().split("\n")
    lines[0] = "# one output byte altered from the modes case; the round-trip check must reject it"
    for index, line in enumerate(lines):
        if line.startswith("O "):
            fields = line.split()
            value = int(fields[3], 16) ^ (0x5A << 40)
            lines[index] = "O %s %s %032x" % (fields[1], fields[2], value)
            break
    with open(os.path.join(folder, BAD_CASE + ".vec"), "w") as handle:
        handle.write("\n".join(lines))


def main(argv):
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    if "--check" not in argv:
        for make in CASES:
            writer = make(random.Random(make.__name__))
            path = writer.save(folder)
            print("wrote %-28s %4d blocks %7d lines" % (os.path.relpath(path), writer.count, len(writer.lines)))
        write_bad_case(folder)
    failed = 0
    names = sorted(name for name in os.listdir(folder) if name.endswith(".vec"))
    for name in names:
        path = os.path.join(folder, name)
        try:
            frames = check_file(path)
            outcome = None
        except AssertionError as error:
            outcome = str(error)
        if name == BAD_CASE + ".vec":
            if outcome is None:
                print("FAIL %s: the round trip accepted an altered output" % name)
                failed += 1
            else:
                print("PASS %s rejected (%s)" % (name, outcome))
        elif outcome is None:
            print("PASS %s %d frames decompress to their sources" % (name, frames))
        else:
            print("FAIL %s" % outcome)
            failed += 1
    if BAD_CASE + ".vec" not in names:
        print("FAIL %s.vec is missing" % BAD_CASE)
        failed += 1
    print("%d case files, %d failed" % (len(names), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
