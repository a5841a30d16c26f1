# URI canonicalizer reference model

BAD_ESCAPE = 0x01
DOUBLE = 0x02
UNICODE = 0x04
OVERLONG = 0x08
TRAVERSAL = 0x10
DEPTH = 0x20
LENGTH = 0x40
NUL = 0x80

FLAG_NAMES = ("BAD_ESCAPE", "DOUBLE", "UNICODE", "OVERLONG", "TRAVERSAL", "DEPTH", "LENGTH", "NUL")

STATUS_DROPPED = 0x1
STATUS_ABANDONED = 0x2
STATUS_COUNT_ERROR = 0x4
STATUS_ANOMALY = 0x8

COUNTER_NAMES = ("URIS_IN", "URIS_OUT", "BEATS_DROPPED", "URIS_ABANDONED", "COUNT_ERRORS", "ANOMALY_URIS")

MAX_BYTES = 512
MAX_DEPTH = 24
BEAT_BYTES = 32
CONTEXTS = 64
DEFAULT_SUBST = 0x3F

SLASH = 0x2F
PERCENT = 0x25
BACKSLASH = 0x5C

HEX_DIGITS = frozenset(b"0123456789abcdefABCDEF")
CONTINUATION = frozenset(range(0x80, 0xC0))


def flag_names(flags):
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


def is_hex(byte):
    return byte in HEX_DIGITS


# Step 1, whole URI

def decode_percent(raw, subst=DEFAULT_SUBST):
    decoded = bytearray()
    flags = 0
    index = 0
    while index < len(raw):
        byte = raw[index]
        if byte != PERCENT:
            decoded.append(byte)
            index += 1
            continue

        rest = raw[index + 1:index + 6]
        if rest[:2] == b"25" and len(rest) >= 4 and is_hex(rest[2]) and is_hex(rest[3]):
            decoded.append(int(rest[2:4], 16))
            flags |= DOUBLE
            index += 5
        elif len(rest) >= 2 and is_hex(rest[0]) and is_hex(rest[1]):
            decoded.append(int(rest[0:2], 16))
            index += 3
        elif rest[:1] == b"%":
            decoded.append(PERCENT)
            index += 2
        elif len(rest) >= 5 and rest[:1] in (b"u", b"U") and all(is_hex(digit) for digit in rest[1:5]):
            code = int(rest[1:5], 16)
            if code <= 0x7F:
                decoded.append(code)
            else:
                decoded.append(subst)
                flags |= UNICODE
            index += 6
        else:
            decoded.append(PERCENT)
            flags |= BAD_ESCAPE
            index += 1
    return bytes(decoded), flags


# Step 2, whole URI

def decode_overlong(decoded, subst=DEFAULT_SUBST):
    result = bytearray()
    flags = 0
    index = 0
    size = len(decoded)
    while index < size:
        lead = decoded[index]
        if lead in (0xC0, 0xC1) and index + 1 < size and decoded[index + 1] in CONTINUATION:
            result.append((lead & 1) << 6 | decoded[index + 1] & 0x3F)
            flags |= OVERLONG
            index += 2
        elif (lead == 0xE0 and index + 2 < size and 0x80 <= decoded[index + 1] <= 0x9F
              and decoded[index + 2] in CONTINUATION):
            code = (decoded[index + 1] & 0x1F) << 6 | decoded[index + 2] & 0x3F
            result.append(code if code <= 0x7F else subst)
            flags |= OVERLONG
            index += 3
        else:
            result.append(lead)
            index += 1
    return bytes(result), flags


# Step 3

def fold_byte(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    if byte == BACKSLASH:
        return SLASH
    return byte


def fold_case(data):
    folded = bytes(fold_byte(byte) for byte in data)
    return folded, NUL if 0 in folded else 0


# Step 4

class Resolver:
    def __init__(self):
        self.output = bytearray(MAX_BYTES)
        self.pointer = 0
        self.stack = [0]
        self.segment = b""
        self.literal = False
        self.flags = 0
        self.dropped_dots = False

    @property
    def depth(self):
        return len(self.stack)

    def write(self, byte):
        if self.pointer < MAX_BYTES:
            self.output[self.pointer] = byte
            self.pointer += 1
        else:
            self.flags |= LENGTH

    def write_segment_byte(self, byte):
        # Defer LENGTH for dots beyond 511 until the segment proves not to be '.' or '..'
        if self.pointer >= MAX_BYTES and self.segment in (b".", b"..") and not self.literal:
            self.dropped_dots = True
            return
        if self.dropped_dots:
            self.flags |= LENGTH
            self.dropped_dots = False
        self.write(byte)

    def end_segment(self):
        if self.dropped_dots and (self.literal or self.segment not in (b".", b"..")):
            self.flags |= LENGTH
        self.dropped_dots = False
        self.segment = b""

    def remove_dot_segment(self):
        if self.segment == b"..":
            if self.depth >= 3:
                self.stack.pop()
            else:
                self.flags |= TRAVERSAL
        self.pointer = self.stack[-1]

    def push(self, byte):
        if byte != SLASH:
            # Keep three bytes at most, enough to tell '.' and '..' from any other segment
            if len(self.segment) < 3:
                self.segment += bytes((byte,))
            self.write_segment_byte(byte)
            return

        if not self.segment and self.depth >= 2:
            pass
        elif self.segment in (b".", b"..") and not self.literal:
            self.remove_dot_segment()
        elif self.literal:
            self.write(SLASH)
        elif self.depth < MAX_DEPTH:
            self.write(SLASH)
            self.stack.append(self.pointer)
        else:
            self.write(SLASH)
            self.literal = True
            self.flags |= DEPTH
        self.end_segment()

    def finish(self):
        if self.segment in (b".", b"..") and not self.literal:
            self.remove_dot_segment()
        self.end_segment()
        return bytes(self.output[:self.pointer]), self.flags


def normalize(raw, subst=DEFAULT_SUBST):
    decoded, percent_flags = decode_percent(bytes(raw), subst)
    decoded, overlong_flags = decode_overlong(decoded, subst)
    folded, nul_flag = fold_case(decoded)

    resolver = Resolver()
    for byte in folded:
        resolver.push(byte)
    normalized, segment_flags = resolver.finish()
    return normalized, percent_flags | overlong_flags | nul_flag | segment_flags


# Streaming form, for beats

MATCH, WAIT, FAIL = range(3)

PERCENT_FORMS = (
    ("double", (b"%", b"2", b"5", HEX_DIGITS, HEX_DIGITS)),
    ("hex", (b"%", HEX_DIGITS, HEX_DIGITS)),
    ("percent", (b"%", b"%")),
    ("unicode", (b"%", b"uU", HEX_DIGITS, HEX_DIGITS, HEX_DIGITS, HEX_DIGITS)),
)
OVERLONG_TWO = (b"\xc0\xc1", CONTINUATION)
OVERLONG_THREE = (b"\xe0", frozenset(range(0x80, 0xA0)), CONTINUATION)


def compare(held, pattern):
    for byte, allowed in zip(held, pattern):
        if byte not in allowed:
            return FAIL
    return MATCH if len(held) >= len(pattern) else WAIT


class Normalizer:
    def __init__(self, subst=DEFAULT_SUBST):
        self.subst = subst
        self.raw_held = bytearray()
        self.decoded_held = bytearray()
        self.resolver = Resolver()
        self.flags = 0
        self.passed = bytearray()

    def feed(self, raw):
        self.passed = bytearray()
        for byte in raw:
            self.raw_held.append(byte)
            self.drain_percent(final=False)
        return bytes(self.passed)

    def finish(self):
        self.passed = bytearray()
        self.drain_percent(final=True)
        self.drain_overlong(final=True)
        normalized, segment_flags = self.resolver.finish()
        return normalized, self.flags | segment_flags

    def drain_percent(self, final):
        held = self.raw_held
        while held:
            if held[0] != PERCENT:
                self.pass_decoded(held.pop(0))
                continue
            step = self.match_percent(final)
            if step is None:
                return
            length, byte, flag = step
            del held[:length]
            self.flags |= flag
            self.pass_decoded(byte)

    def match_percent(self, final):
        for name, pattern in PERCENT_FORMS:
            state = compare(self.raw_held, pattern)
            if state == WAIT and not final:
                return None
            if state != MATCH:
                continue

            held = self.raw_held
            if name == "double":
                return 5, int(held[3:5], 16), DOUBLE
            if name == "hex":
                return 3, int(held[1:3], 16), 0
            if name == "percent":
                return 2, PERCENT, 0
            code = int(held[2:6], 16)
            if code <= 0x7F:
                return 6, code, 0
            return 6, self.subst, UNICODE
        return 1, PERCENT, BAD_ESCAPE

    def pass_decoded(self, byte):
        self.decoded_held.append(byte)
        self.drain_overlong(final=False)

    def drain_overlong(self, final):
        held = self.decoded_held
        while held:
            lead = held[0]
            if lead in (0xC0, 0xC1):
                pattern = OVERLONG_TWO
            elif lead == 0xE0:
                pattern = OVERLONG_THREE
            else:
                self.pass_folded(held.pop(0))
                continue

            state = compare(held, pattern)
            if state == WAIT and not final:
                return
            if state != MATCH:
                self.pass_folded(held.pop(0))
                continue

            if len(pattern) == 2:
                byte = (lead & 1) << 6 | held[1] & 0x3F
            else:
                code = (held[1] & 0x1F) << 6 | held[2] & 0x3F
                byte = code if code <= 0x7F else self.subst
            del held[:len(pattern)]
            self.flags |= OVERLONG
            self.pass_folded(byte)

    def pass_folded(self, byte):
        byte = fold_byte(byte)
        if byte == 0:
            self.flags |= NUL
        self.passed.append(byte)
        self.resolver.push(byte)


def normalize_stream(pieces, subst=DEFAULT_SUBST):
    normalizer = Normalizer(subst)
    for piece in pieces:
        normalizer.feed(piece)
    return normalizer.finish()


# Egress framing

def egress_beats(ctx, normalized, flags):
    beats = []
    total = max(1, -(-len(normalized) // BEAT_BYTES))
    for index in range(total):
        data = normalized[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        last = index == total - 1
        beats.append({
            "ctx": ctx,
            "sop": int(index == 0),
            "eop": int(last),
            "count": len(data),
            "flags": flags if last else 0,
            "data": data,
        })
    return beats


# Lane

class Lane:
    def __init__(self, subst=DEFAULT_SUBST):
        self.subst = subst
        self.flows = {}
        self.uris = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.status = 0

    def count(self, name, status_bit):
        self.counters[name] = self.counters[name] + 1 & 0xFFFFFFFF
        self.status |= status_bit

    def beat(self, ctx, sop, eop, count, data):
        if not 0 <= ctx < CONTEXTS:
            raise ValueError(f"context {ctx} out of range")

        # Clip the count
        if count > BEAT_BYTES:
            count = BEAT_BYTES
            self.count("COUNT_ERRORS", STATUS_COUNT_ERROR)

        # Drop a continuation on a closed context
        if not sop and ctx not in self.flows:
            self.count("BEATS_DROPPED", STATUS_DROPPED)
            return None

        # Start a URI, abandoning an open one
        if sop:
            if ctx in self.flows:
                self.count("URIS_ABANDONED", STATUS_ABANDONED)
            self.flows[ctx] = Normalizer(self.subst)

        self.flows[ctx].feed(bytes(data[:count]))
        if not eop:
            return None

        # End the URI and send it
        normalized, flags = self.flows.pop(ctx).finish()
        uri = (ctx, normalized, flags)
        self.uris.append(uri)
        self.counters["URIS_IN"] += 1
        self.counters["URIS_OUT"] += 1
        if flags:
            self.count("ANOMALY_URIS", STATUS_ANOMALY)
        return uri

    def open_contexts(self):
        return sorted(self.flows)

    def egress(self):
        beats = []
        for ctx, normalized, flags in self.uris:
            beats.extend(egress_beats(ctx, normalized, flags))
        return beats

    def register_values(self):
        return [self.counters[name] for name in COUNTER_NAMES] + [self.status]
