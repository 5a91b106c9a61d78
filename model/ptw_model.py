from collections import namedtuple

PAGE_SHIFT = 12
LEVEL_SHIFT = {3: 39, 2: 30, 1: 21, 0: 12}
SIZE_CODE = {0: 0, 1: 1, 2: 2}          # leaf level to response size
SIZE_SHIFT = {0: 12, 1: 21, 2: 30}      # response size to page shift

CAUSE_RETRY = 1
CAUSE_DISABLED = 2
CAUSE_DOMAIN = 3
CAUSE_GUEST = 4
CAUSE_HOST = 5
CAUSE_PERMISSION = 6
CAUSE_BUS = 7

INV_DOMAIN = 0
INV_IOVA = 1
INV_GPA = 2
INV_WAIT = 3

KILL = "kill"
RESTART = "restart"

MASK48 = (1 << 48) - 1
MASK52 = (1 << 52) - 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def level_index(address, level):
    return bits(address, LEVEL_SHIFT[level] + 8, LEVEL_SHIFT[level])


# RESULTS

class Result(namedtuple("Result", "frame size perm fault cause")):
    def encode(self):
        return ((self.fault & 1) << 55) | ((self.cause & 15) << 51) | ((self.size & 3) << 49) \
            | ((self.perm & 7) << 46) | (self.frame & ((1 << 40) - 1))


def fault(cause):
    return Result(0, 0, 0, 1, cause)


Translation = namedtuple("Translation", "frame size perm gpa_2m")


def respond(translation, access):
    if access & ~translation.perm & 7:
        return fault(CAUSE_PERMISSION)
    return Result(translation.frame, translation.size, translation.perm, 0, 0)


# MEMORY

class Memory:
    """Host physical memory seen by the AXI port, one 64-bit word per 8-byte address."""

    def __init__(self):
        self.words = {}
        self.resp = {}

    def read(self, address):
        address &= MASK52 & ~7
        return self.words.get(address, 0), self.resp.get(address, 0)

    def write(self, address, value, resp=None):
        address &= MASK52 & ~7
        self.words[address] = value & ((1 << 64) - 1)
        if resp is not None:
            if resp:
                self.resp[address] = resp
            else:
                self.resp.pop(address, None)

    def copy(self):
        other = Memory()
        other.words = dict(self.words)
        other.resp = dict(self.resp)
        return other


Config = namedtuple("Config", "dt_base enabled")


# WALK

Read = namedtuple("Read", "address kind purpose")
# kind: "domain" (32-byte read) or "pte"
# purpose: ("domain",), ("host", gpa_page, level) or ("guest", level, table_gpa)


class Walk:
    """One walk without walk caches: its reads in order and its result."""

    def __init__(self):
        self.reads = []
        self.translation = None
        self.cause = 0
        self.final_gpa = None
        self.guest_level = None
        self.guest_tables = []


def host_walk(memory, walk, host_root, gpa):
    """Translates a guest-physical address; returns (host address, leaf level, perm) or None on a fault."""
    table = host_root << PAGE_SHIFT
    page = gpa >> PAGE_SHIFT
    for level in (3, 2, 1, 0):
        address = table + level_index(gpa, level) * 8
        walk.reads.append(Read(address, "pte", ("host", page, level)))
        word, resp = memory.read(address)
        if resp >= 2:
            walk.cause = CAUSE_BUS
            return None
        if not word & 1:
            walk.cause = CAUSE_HOST
            return None
        leaf = level == 0 or (level in (1, 2) and word & 0x80)
        if leaf:
            shift = LEVEL_SHIFT[level]
            base = bits(word, 51, shift) << shift
            host = base | (gpa & ((1 << shift) - 1))
            return host, level, bits(word, 3, 1)
        table = bits(word, 51, 12) << PAGE_SHIFT
    raise AssertionError("unreachable")


def walk(memory, config, domain, iova):
    """Full two-dimensional walk of one request; the Walk records reads, result and fault cause."""
    result = Walk()
    iova &= MASK48
    entry_address = (config.dt_base + domain * 32) & MASK52
    result.reads.append(Read(entry_address, "domain", ("domain",)))
    words = []
    bus_error = False
    for lane in range(4):
        word, resp = memory.read(entry_address + lane * 8)
        words.append(word)
        if lane == 0 and resp >= 2:
            bus_error = True
    if bus_error:
        result.cause = CAUSE_BUS
        return result
    if not words[0] & 1:
        result.cause = CAUSE_DOMAIN
        return result
    guest_table = bits(words[0], 47, 12) << PAGE_SHIFT
    host_root = bits(words[1], 51, 12)

    guest_level = None
    for level in (3, 2, 1, 0):
        result.guest_tables.append(guest_table)
        host = host_walk(memory, result, host_root, guest_table)
        if host is None:
            return result
        address = (host[0] & ~0xFFF) + level_index(iova, level) * 8
        result.reads.append(Read(address, "pte", ("guest", level, guest_table)))
        word, resp = memory.read(address)
        if resp >= 2:
            result.cause = CAUSE_BUS
            return result
        if not word & 1:
            result.cause = CAUSE_GUEST
            return result
        leaf = level == 0 or (level in (1, 2) and word & 0x80)
        if leaf:
            shift = LEVEL_SHIFT[level]
            guest_level = level
            guest_perm = bits(word, 3, 1)
            final_gpa = (bits(word, 47, shift) << shift) | (iova & ((1 << shift) - 1))
            break
        guest_table = bits(word, 47, 12) << PAGE_SHIFT

    result.final_gpa = final_gpa
    result.guest_level = guest_level
    host = host_walk(memory, result, host_root, final_gpa)
    if host is None:
        return result
    host_address, host_level, host_perm = host
    size = min(SIZE_CODE[guest_level], SIZE_CODE[host_level])
    result.translation = Translation(host_address >> PAGE_SHIFT, size, guest_perm & host_perm,
                                     final_gpa >> 21)
    return result


def translate(memory, config, domain, iova, access):
    """Expected response of a request that is walked (no cache hit)."""
    if not config.enabled:
        return fault(CAUSE_DISABLED), None
    result = walk(memory, config, domain, iova)
    if result.translation is None:
        return fault(result.cause), result
    return respond(result.translation, access), result


# INVALIDATION DESCRIPTORS

Descriptor = namedtuple("Descriptor", "kind order domain tag address")


def encode_descriptor(kind, domain=0, order=0, address=0, tag=0, junk=0):
    value = junk & ~((0xF) | (0x3F << 8) | (0xFFFF << 16) | (0xFFFF << 32) | (MASK48 << 64))
    value |= (kind & 0xF) | ((order & 0x3F) << 8) | ((domain & 0xFFFF) << 16) | ((tag & 0xFFFF) << 32)
    value |= (address & MASK48) << 64
    return value & ((1 << 128) - 1)


def decode_descriptor(value):
    return Descriptor(bits(value, 3, 0), bits(value, 13, 8), bits(value, 31, 16), bits(value, 47, 32),
                      bits(value, 111, 64))


def descriptor_range(descriptor):
    size = 1 << (PAGE_SHIFT + descriptor.order)
    base = descriptor.address & ~(size - 1) & MASK48
    return base, size


def overlaps(base_a, size_a, base_b, size_b):
    return base_a < base_b + size_b and base_b < base_a + size_a


class Entry(namedtuple("Entry", "domain page translation")):
    """A splinter-cache entry: one 4 KB IOVA page of a translation."""


def entry_matches(descriptor, entry):
    if descriptor.kind not in (INV_DOMAIN, INV_IOVA, INV_GPA):
        return False
    if descriptor.domain != entry.domain:
        return False
    if descriptor.kind == INV_DOMAIN:
        return True
    base, size = descriptor_range(descriptor)
    if descriptor.kind == INV_IOVA:
        shift = SIZE_SHIFT[entry.translation.size]
        page_base = (entry.page << PAGE_SHIFT) & ~((1 << shift) - 1)
        return overlaps(base, size, page_base, 1 << shift)
    return overlaps(base, size, entry.translation.gpa_2m << 21, 1 << 21)


class WalkState(namedtuple("WalkState", "domain iova final_size guest_pages finished_gpa_2m leaf_gpa_2m",
                           defaults=(None,))):
    """What an invalidation can see of a walk in flight.

    final_size is None until the guest and host leaves are known; guest_pages lists the 4 KB
    guest-physical pages that the walk matches at that moment; finished_gpa_2m is set once the
    translation is finished and waits to fill or to answer. leaf_gpa_2m is the 2 MB guest frame
    of a guest 2 MB leaf while the host walk of the final page runs; only the late change reads it.
    """


def walk_matches(descriptor, state):
    if descriptor.kind not in (INV_DOMAIN, INV_IOVA, INV_GPA):
        return False
    if descriptor.domain != state.domain:
        return False
    if descriptor.kind == INV_DOMAIN:
        return True
    base, size = descriptor_range(descriptor)
    if descriptor.kind == INV_IOVA:
        shift = SIZE_SHIFT[2 if state.final_size is None else state.final_size]
        page_base = state.iova & ~((1 << shift) - 1) & MASK48
        return overlaps(base, size, page_base, 1 << shift)
    for page in state.guest_pages:
        if overlaps(base, size, page << PAGE_SHIFT, 1 << PAGE_SHIFT):
            return True
    if state.finished_gpa_2m is not None:
        return overlaps(base, size, state.finished_gpa_2m << 21, 1 << 21)
    return False


def walk_action(descriptor, state, late_change=False):
    """KILL, RESTART or None for a walk in flight when the descriptor is accepted.

    With the late change a guest-physical range that overlaps the 2 MB frame of a walk in its
    2 MB phase restarts it, also where the range covers the final 4 KB page.
    """
    if (late_change and descriptor.kind == INV_GPA and descriptor.domain == state.domain
            and state.leaf_gpa_2m is not None):
        base, size = descriptor_range(descriptor)
        if overlaps(base, size, state.leaf_gpa_2m << 21, 1 << 21):
            return RESTART
    return KILL if walk_matches(descriptor, state) else None


def walk_state_at(walk_record, domain, iova, read_number):
    """State of a walk while its read number read_number is outstanding (0 is the domain read)."""
    guest_pages = []
    purpose = walk_record.reads[read_number].purpose
    if purpose[0] == "host":
        guest_pages.append(purpose[1])
    elif purpose[0] == "guest":
        guest_pages.append(purpose[2] >> PAGE_SHIFT)
    leaf_gpa_2m = None
    last_guest = max(number for number, read in enumerate(walk_record.reads) if read.purpose[0] != "host")
    if walk_record.guest_level == 1 and read_number > last_guest:
        leaf_gpa_2m = walk_record.final_gpa >> 21
    return WalkState(domain, iova, None, guest_pages, None, leaf_gpa_2m)


def restarting_walk_state(domain, iova):
    """A restarting walk holds no guest-physical compare address and no final size."""
    return WalkState(domain, iova, None, [], None)


def finished_walk_state(walk_record, domain, iova):
    translation = walk_record.translation
    return WalkState(domain, iova, translation.size, [], translation.gpa_2m)


# CACHES

class SplinterCache:
    """8 ways of 256 sets indexed by IOVA [19:12]; one entry per 4 KB page."""

    WAYS = 8
    SETS = 256

    def __init__(self):
        self.sets = [[] for _ in range(self.SETS)]

    def lookup(self, domain, iova):
        page = (iova & MASK48) >> PAGE_SHIFT
        for entry in self.sets[page & 0xFF]:
            if entry.domain == domain and entry.page == page:
                return entry
        return None

    def fill(self, domain, iova, translation):
        page = (iova & MASK48) >> PAGE_SHIFT
        ways = self.sets[page & 0xFF]
        for entry in ways:
            if entry.domain == domain and entry.page == page:
                return False
        if len(ways) == self.WAYS:
            ways.pop(0)
        ways.append(Entry(domain, page, translation))
        return True

    def invalidate(self, descriptor):
        removed = []
        for index, ways in enumerate(self.sets):
            keep = []
            for entry in ways:
                (removed if entry_matches(descriptor, entry) else keep).append(entry)
            self.sets[index] = keep
        return removed

    def clear(self):
        self.sets = [[] for _ in range(self.SETS)]


class WalkCaches:
    """Guest paging-structure cache and stage-2 walk cache, as sets of keys; results never change."""

    def __init__(self):
        self.guest = {}     # (domain, level, IOVA prefix) -> GPA of the next guest table
        self.stage2 = {}    # (domain, GPA page) -> host frame

    def invalidate(self, descriptor):
        if descriptor.kind == INV_DOMAIN:
            self.guest = {k: v for k, v in self.guest.items() if k[0] != descriptor.domain}
            self.stage2 = {k: v for k, v in self.stage2.items() if k[0] != descriptor.domain}
        elif descriptor.kind == INV_IOVA:
            base, size = descriptor_range(descriptor)
            kept = {}
            for key, value in self.guest.items():
                domain, level, prefix = key
                shift = LEVEL_SHIFT[level]
                if domain == descriptor.domain and overlaps(base, size, prefix << shift, 1 << shift):
                    continue
                kept[key] = value
            self.guest = kept
        elif descriptor.kind == INV_GPA:
            base, size = descriptor_range(descriptor)
            self.stage2 = {k: v for k, v in self.stage2.items()
                           if not (k[0] == descriptor.domain
                                   and overlaps(base, size, k[1] << PAGE_SHIFT, 1 << PAGE_SHIFT))}

    def clear(self):
        self.guest.clear()
        self.stage2.clear()


# SEQUENTIAL BLOCK MODEL

class Ptw:
    """The block with one request at a time: lookups, walks, fills, invalidations and waits.

    Timing is left out, so the model gives the result that a quiet block gives. The testbench
    takes the interleavings of concurrent traffic from the version rules of its scoreboard.
    """

    def __init__(self, memory, config, late_change=False):
        self.memory = memory
        self.config = config
        self.late_change = late_change
        self.cache = SplinterCache()
        self.walk_caches = WalkCaches()
        self.flights = []
        self.hits = 0
        self.walks = 0
        self.faults = 0

    def request(self, domain, iova, access):
        if not self.config.enabled:
            self.faults += 1
            return fault(CAUSE_DISABLED)
        entry = self.cache.lookup(domain, iova)
        if entry is not None:
            self.hits += 1
            result = respond(entry.translation, access)
        else:
            self.walks += 1
            result, record = translate(self.memory, self.config, domain, iova, access)
            if record is not None and record.translation is not None:
                self.cache.fill(domain, iova, record.translation)
        if result.fault:
            self.faults += 1
        return result

    def invalidate(self, value):
        descriptor = decode_descriptor(value)
        for flight in self.flights:
            flight.meet(descriptor, self.late_change)
        self.walk_caches.invalidate(descriptor)
        return self.cache.invalidate(descriptor)

    def reset_core(self):
        self.cache.clear()
        self.walk_caches.clear()
        self.flights = []
        self.hits = self.walks = self.faults = 0

    # walks held in flight

    def start(self, domain, iova, access, read_number=-1):
        """Walks a missing request and holds it at one read (its last by default) for descriptors."""
        assert self.config.enabled and self.cache.lookup(domain, iova) is None, "start needs a miss"
        self.walks += 1
        flight = Flight(domain, iova, access, walk(self.memory, self.config, domain, iova), read_number)
        self.flights.append(flight)
        return flight

    def release(self, flight, read_number=None):
        """The held read returns; the walk answers, or after a restart walks the present tables again.

        The restarted walk is held once more when read_number is given, and then answers None here.
        """
        if flight.outcome == KILL:
            return self._answer(flight, fault(CAUSE_RETRY))
        if flight.outcome == RESTART:
            flight.outcome = None
            flight.restarts += 1
            flight.record = walk(self.memory, self.config, flight.domain, flight.iova)
            if read_number is not None:
                flight.hold(read_number)
                return None
        record = flight.record
        if record.translation is None:
            return self._answer(flight, fault(record.cause))
        self.cache.fill(flight.domain, flight.iova, record.translation)
        return self._answer(flight, respond(record.translation, flight.access))

    def _answer(self, flight, result):
        self.flights.remove(flight)
        flight.result = result
        if result.fault:
            self.faults += 1
        return result


class Flight:
    """A walk held at one read. It answers what it read when it started unless a descriptor meets it.

    A restarted walk drops the read it absorbs, data and response code, and is still one walk.
    """

    def __init__(self, domain, iova, access, record, read_number):
        self.domain = domain
        self.iova = iova
        self.access = access
        self.record = record
        self.outcome = None
        self.restarts = 0
        self.result = None
        self.hold(read_number)

    def hold(self, read_number):
        self.read_number = read_number % len(self.record.reads)

    def state(self):
        if self.outcome == RESTART:
            return restarting_walk_state(self.domain, self.iova)
        return walk_state_at(self.record, self.domain, self.iova, self.read_number)

    def meet(self, descriptor, late_change):
        if self.outcome != KILL:
            self.outcome = walk_action(descriptor, self.state(), late_change) or self.outcome


class WaitTracker:
    """Completion rule of a wait descriptor.

    A wait completes once every older descriptor has finished its sweep, every walk that was in
    flight at its acceptance has ended and every response created before its acceptance has
    been taken.
    """

    def __init__(self, older_sweeps, walks_in_flight, responses_queued):
        self.sweeps = set(older_sweeps)
        self.walks = set(walks_in_flight)
        self.responses = set(responses_queued)

    def sweep_done(self, descriptor_number):
        self.sweeps.discard(descriptor_number)

    def walk_ended(self, context):
        self.walks.discard(context)

    def response_taken(self, response_number):
        self.responses.discard(response_number)

    def complete(self):
        return not (self.sweeps or self.walks or self.responses)
