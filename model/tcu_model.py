# Chittoor-TCU reference model

from dataclasses import dataclass

FIXED = 0
INCR = 1
WRAP = 2

OKAY = 0
SLVERR = 2

MODE_OFF = 0
MODE_ENFORCE = 1
MODE_LOG_ONLY = 2

CAUSE_MISMATCH = 0
CAUSE_FETCH_ERROR = 1

ADDRESS_MASK = (1 << 40) - 1
GRANULE_BYTES = 16
CHUNK_BYTES = 512
LINE_DATA_BYTES = 2048
LINE_TAG_BYTES = 64
PAGE_BYTES = 4096
BUS_BYTES = 16
MAX_SUB_BURST_BEATS = 32
COUNT_LIMIT = 0xFFFF


# Bursts

@dataclass(frozen=True)
class Burst:
    write: bool
    id: int
    addr: int
    len: int
    size: int
    burst: int
    cache: int = 0b0011
    ptag: int = 0

    @property
    def beats(self):
        return self.len + 1

    @property
    def modifiable(self):
        return bool(self.cache & 0b0010)


def axi_violation(burst):
    if not 0 <= burst.id <= 0xFF:
        return "ID out of range"
    if not 0 <= burst.addr <= ADDRESS_MASK:
        return "address out of range"
    if not 0 <= burst.len <= 255:
        return "length out of range"
    if not 0 <= burst.size or 1 << burst.size > BUS_BYTES:
        return "size wider than the data bus"
    if burst.burst not in (FIXED, INCR, WRAP):
        return "reserved burst type"
    if not 0 <= burst.cache <= 15 or not 0 <= burst.ptag <= 15:
        return "cache or pointer tag out of range"

    if burst.burst == WRAP:
        if burst.beats not in (2, 4, 8, 16):
            return "WRAP length not 2, 4, 8 or 16"
        if burst.addr % (1 << burst.size):
            return "WRAP start not aligned to the size"
    if burst.burst == FIXED and burst.beats > 16:
        return "FIXED longer than 16 beats"

    extent = beat_bytes(burst)
    first = min(low for low, _ in extent)
    last = max(high for _, high in extent)
    if first // PAGE_BYTES != last // PAGE_BYTES:
        return "burst crosses a 4 KB boundary"
    return None


def check_axi(burst):
    problem = axi_violation(burst)
    if problem:
        raise ValueError(f"{problem}: {burst}")


def beat_bytes(burst):
    """First and last byte address of every beat, in beat order."""
    step = 1 << burst.size
    aligned = burst.addr & ~(step - 1)

    if burst.burst == FIXED:
        return [(burst.addr, aligned + step - 1)] * burst.beats

    if burst.burst == WRAP:
        total = step * burst.beats
        lower = burst.addr & ~(total - 1)
        result = []
        address = burst.addr
        for _ in range(burst.beats):
            result.append((address, address + step - 1))
            address += step
            if address == lower + total:
                address = lower
        return result

    result = [(burst.addr, aligned + step - 1)]
    for beat in range(1, burst.beats):
        start = aligned + beat * step
        result.append((start, start + step - 1))
    return result


def granule_addresses(burst):
    """Byte address of every granule that a beat of the burst addresses."""
    granules = set()
    for low, high in beat_bytes(burst):
        for granule in range(low // GRANULE_BYTES, high // GRANULE_BYTES + 1):
            granules.add(granule * GRANULE_BYTES)
    return sorted(granules)


@dataclass(frozen=True)
class Lookup:
    addr: int
    mask: int

    @property
    def slice(self):
        return (self.addr >> 11) & 3

    def granules(self):
        return [self.addr + GRANULE_BYTES * index
                for index in range(32) if self.mask >> index & 1]


def chunk_masks(granules):
    masks = {}
    for granule in granules:
        chunk = granule & ~(CHUNK_BYTES - 1)
        index = (granule % CHUNK_BYTES) // GRANULE_BYTES
        masks[chunk] = masks.get(chunk, 0) | 1 << index
    return [Lookup(chunk, masks[chunk]) for chunk in sorted(masks)]


def sub_bursts(burst):
    """(AxADDR, AxLEN) of each burst that the unit issues to the NoC."""
    whole = [(burst.addr, burst.len)]
    if burst.write or burst.burst != INCR:
        return whole
    if not burst.modifiable and burst.beats <= 16:
        return whole

    result = []
    start = burst.addr
    count = 0
    chunk = burst.addr // CHUNK_BYTES
    for low, _ in beat_bytes(burst):
        if count == MAX_SUB_BURST_BEATS or low // CHUNK_BYTES != chunk:
            result.append((start, count - 1))
            start = low
            count = 0
            chunk = low // CHUNK_BYTES
        count += 1
    result.append((start, count - 1))
    return result


# Configuration and tag storage

@dataclass(frozen=True)
class Config:
    tag_base: int = 0
    chk_base: int = 0
    chk_limit: int = 0
    master_mode: int = 0

    def mode(self, id):
        return (self.master_mode >> 2 * (id >> 4)) & 3

    def enforce(self, id):
        return self.mode(id) in (1, 3)

    def in_window(self, addr):
        page = addr & ~(PAGE_BYTES - 1)
        return self.chk_base <= page < self.chk_limit

    def checks(self, burst):
        return self.mode(burst.id) != MODE_OFF and self.in_window(burst.addr)


class TagStorage:
    """Tag-storage image from TAG_BASE. Bytes past the image read as zero."""

    def __init__(self, tag_base, lines=0, fetch_errors=()):
        self.tag_base = tag_base & ADDRESS_MASK
        self.image = bytearray(lines * LINE_TAG_BYTES)
        self.fetch_errors = set(fetch_errors)

    def line_address(self, line):
        return (self.tag_base + LINE_TAG_BYTES * line) & ADDRESS_MASK

    def _location(self, addr):
        index = (addr >> 4) & 127
        offset = (self.line_address(addr >> 11) - self.tag_base) & ADDRESS_MASK
        return offset + index // 2, 4 * (index & 1)

    def tag(self, addr):
        offset, shift = self._location(addr)
        if offset >= len(self.image):
            return 0
        return (self.image[offset] >> shift) & 0xF

    def set_tag(self, addr, tag):
        offset, shift = self._location(addr)
        if offset >= len(self.image):
            raise ValueError(f"granule {addr:#x} lies past the tag image")
        kept = self.image[offset] & ~(0xF << shift)
        self.image[offset] = kept | (tag & 0xF) << shift

    def fetch_fails(self, addr):
        return addr >> 11 in self.fetch_errors

    def beats(self):
        return [int.from_bytes(self.image[start:start + 16], "little")
                for start in range(0, len(self.image), 16)]


# Check and outcome

@dataclass(frozen=True)
class FaultEntry:
    addr: int
    id: int
    write: bool
    cause: int
    ptag: int
    atag: int

    @property
    def info(self):
        return (self.id | int(self.write) << 8 | self.cause << 12
                | self.ptag << 16 | self.atag << 20)


@dataclass(frozen=True)
class Outcome:
    burst: Burst
    checked: bool
    enforce: bool
    granules: tuple
    chunks: tuple
    failing: tuple
    fault_entries: tuple
    response: int
    issued: bool
    zero_data: bool
    sub_bursts: tuple

    @property
    def lookups(self):
        return self.chunks if self.checked else ()

    @property
    def passed(self):
        return not self.failing

    @property
    def fault(self):
        return bool(self.failing)

    @property
    def fault_addresses(self):
        return {entry.addr for entry in self.fault_entries}


def check(config, storage, burst, noc_response=OKAY):
    check_axi(burst)
    granules = granule_addresses(burst)
    chunks = chunk_masks(granules)
    checked = config.checks(burst)
    enforce = config.enforce(burst.id)

    # Compare every chunk
    failing = []
    entries = []
    if checked:
        for chunk in chunks:
            if storage.fetch_fails(chunk.addr):
                bad = chunk.granules()
                entry = FaultEntry(bad[0], burst.id, burst.write,
                                   CAUSE_FETCH_ERROR, burst.ptag, 0)
            else:
                bad = [granule for granule in chunk.granules()
                       if storage.tag(granule) != burst.ptag]
                if not bad:
                    continue
                entry = FaultEntry(bad[0], burst.id, burst.write,
                                   CAUSE_MISMATCH, burst.ptag,
                                   storage.tag(bad[0]))
            failing.extend(bad)
            entries.append(entry)

    # Decide the response
    dropped = bool(failing) and enforce
    response = SLVERR if dropped else noc_response
    return Outcome(
        burst=burst,
        checked=checked,
        enforce=enforce,
        granules=tuple(granules),
        chunks=tuple(chunks),
        failing=tuple(failing),
        fault_entries=tuple(entries),
        response=response,
        issued=not (dropped and burst.write),
        zero_data=dropped and not burst.write,
        sub_bursts=tuple(sub_bursts(burst)),
    )


# Fault record

class FaultRecord:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = False
        self.overflow = False
        self.count = 0
        self.addr = 0
        self.info = 0

    def cycle(self, fault=None, clear=False):
        # Apply a clear ahead of a fault in the same cycle, so that fault becomes the first
        if clear:
            self.valid = False
            self.overflow = False
            self.count = 0
        if fault is None:
            return
        if self.valid:
            self.overflow = True
        else:
            self.valid = True
            self.addr = fault.addr & ADDRESS_MASK & ~(GRANULE_BYTES - 1)
            self.info = fault.info
        self.count = min(self.count + 1, COUNT_LIMIT)

    def log(self, fault):
        self.cycle(fault=fault)

    def clear(self):
        self.cycle(clear=True)

    @property
    def status(self):
        return int(self.valid) | int(self.overflow) << 1 | self.count << 16


# Register map

@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    read_mask: int


REGISTERS = {
    0x00: Register("ID", "RO", 0x5443_0001, 0xFFFF_FFFF),
    0x01: Register("CONTROL", "RW", 0, 0x0000_0001),
    0x02: Register("COMMAND", "WO", 0, 0x0000_0000),
    0x04: Register("MASTER_MODE", "RW", 0, 0xFFFF_FFFF),
    0x05: Register("TAG_BASE_LO", "RW", 0, 0xFFFF_FFC0),
    0x06: Register("TAG_BASE_HI", "RW", 0, 0x0000_00FF),
    0x07: Register("CHK_BASE_LO", "RW", 0, 0xFFFF_F000),
    0x08: Register("CHK_BASE_HI", "RW", 0, 0x0000_00FF),
    0x09: Register("CHK_LIMIT_LO", "RW", 0, 0xFFFF_F000),
    0x0A: Register("CHK_LIMIT_HI", "RW", 0, 0x0000_00FF),
    0x10: Register("FAULT_STATUS", "RW1C", 0, 0xFFFF_0003),
    0x11: Register("FAULT_ADDR_LO", "RO", 0, 0xFFFF_FFF0),
    0x12: Register("FAULT_ADDR_HI", "RO", 0, 0x0000_00FF),
    0x13: Register("FAULT_INFO", "RO", 0, 0x00FF_11FF),
    0x14: Register("PARITY_ERRORS", "RW1C", 0, 0x0000_FFFF),
}


class Registers:
    def __init__(self):
        self.fault_record = FaultRecord()
        self.reset()

    def reset(self):
        self.control = 0
        self.master_mode = 0
        self.tag_base = 0
        self.chk_base = 0
        self.chk_limit = 0
        self.parity_errors = 0
        self.invalidates = 0
        self.fault_record.reset()

    @property
    def config(self):
        return Config(self.tag_base, self.chk_base, self.chk_limit,
                      self.master_mode)

    @property
    def fault_irq(self):
        return self.fault_record.valid and bool(self.control & 1)

    def add_parity_errors(self, count=1):
        self.parity_errors = min(self.parity_errors + count, COUNT_LIMIT)

    def _value(self, address):
        record = self.fault_record
        values = {
            0x00: REGISTERS[0x00].reset,
            0x01: self.control,
            0x02: 0,
            0x04: self.master_mode,
            0x05: self.tag_base,
            0x06: self.tag_base >> 32,
            0x07: self.chk_base,
            0x08: self.chk_base >> 32,
            0x09: self.chk_limit,
            0x0A: self.chk_limit >> 32,
            0x10: record.status,
            0x11: record.addr,
            0x12: record.addr >> 32,
            0x13: record.info,
            0x14: self.parity_errors,
        }
        return values[address]

    def read(self, address):
        """Return (data, error) for a ring read."""
        if address not in REGISTERS:
            return 0, True
        return self._value(address) & REGISTERS[address].read_mask, False

    def write(self, address, data):
        """Apply a ring write and return the error bit of its answer."""
        if address not in REGISTERS:
            return True
        data &= 0xFFFF_FFFF
        mask = REGISTERS[address].read_mask

        # Merge a 32-bit half into a 40-bit address register
        def low(value):
            return (value & ~0xFFFF_FFFF) | (data & mask)

        def high(value):
            return (value & 0xFFFF_FFFF) | (data & 0xFF) << 32

        if address == 0x01:
            self.control = data & mask
        elif address == 0x02:
            if data & 1:
                self.invalidates += 1
        elif address == 0x04:
            self.master_mode = data
        elif address == 0x05:
            self.tag_base = low(self.tag_base)
        elif address == 0x06:
            self.tag_base = high(self.tag_base)
        elif address == 0x07:
            self.chk_base = low(self.chk_base)
        elif address == 0x08:
            self.chk_base = high(self.chk_base)
        elif address == 0x09:
            self.chk_limit = low(self.chk_limit)
        elif address == 0x0A:
            self.chk_limit = high(self.chk_limit)
        elif address == 0x10:
            if data & 1:
                self.fault_record.clear()
        elif address == 0x14:
            self.parity_errors = 0
        return False


# Ordering

@dataclass(frozen=True)
class Response:
    """A B response, or one R beat with its RLAST and, if known, its data."""
    write: bool
    id: int
    resp: int = OKAY
    last: bool = True
    data: int | None = None


class OrderChecker:
    """Matches port responses to accepted bursts, one queue per ID and direction."""

    def __init__(self):
        self.queues = {}
        self.accepted = 0
        self.completed = []

    def accept(self, item):
        outcome = item if isinstance(item, Outcome) else None
        burst = item.burst if outcome else item
        key = (burst.write, burst.id)
        self.queues.setdefault(key, []).append([self.accepted, burst, outcome, 0])
        self.accepted += 1

    def observe(self, response):
        """Return None for a legal response, else the reason it is not."""
        channel = "B" if response.write else "R"
        queue = self.queues.get((response.write, response.id))
        if not queue:
            return f"{channel} with ID {response.id:#04x} and no burst outstanding"
        slot = queue[0]
        index, burst, outcome, beat = slot

        if outcome is not None and response.resp != outcome.response:
            return (f"{channel} for burst {index} (ID {burst.id:#04x}) has "
                    f"response {response.resp}, expected {outcome.response}")
        if not response.write:
            if outcome is not None and outcome.zero_data and response.data:
                return f"R beat {beat} of failing burst {index} carries data"
            final = beat == burst.len
            if response.last != final:
                return (f"R beat {beat} of burst {index} (ID {burst.id:#04x}) "
                        f"has RLAST {int(response.last)}")
            slot[3] += 1
            if not final:
                return None

        queue.pop(0)
        self.completed.append(index)
        return None

    def outstanding(self):
        return sorted(slot[0] for queue in self.queues.values() for slot in queue)


def response_order_is_legal(accepted, observed):
    """Return (legal, reason) for responses observed after every burst was accepted."""
    checker = OrderChecker()
    for item in accepted:
        checker.accept(item)
    for position, response in enumerate(observed):
        problem = checker.observe(response)
        if problem:
            return False, f"response {position}: {problem}"
    missing = checker.outstanding()
    if missing:
        return False, f"no response for bursts {missing}"
    return True, ""


def completion_order_is_legal(accepted, order):
    """Whether bursts (given as acceptance indices) may complete in this order."""
    if sorted(order) != list(range(len(accepted))):
        return False
    last = {}
    for index in order:
        burst = accepted[index].burst if isinstance(accepted[index], Outcome) else accepted[index]
        key = (burst.write, burst.id)
        if last.get(key, -1) > index:
            return False
        last[key] = index
    return True


def noc_write_order(outcomes):
    """Acceptance indices of the writes that reach the NoC, in issue order."""
    return [index for index, outcome in enumerate(outcomes)
            if outcome.burst.write and outcome.issued]
