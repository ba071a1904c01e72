# Spike router reference model

from dataclasses import dataclass

# Port numbers
CORE_PORTS = (0, 1, 2, 3)
LINK_PORTS = (4, 5, 6, 7)
PORT_NAMES = ("core0", "core1", "core2", "core3", "link_n", "link_s", "link_e", "link_w")
OPPOSITE = {4: 5, 5: 4, 6: 7, 7: 6}

# Table sizes of the base revision
AXON_ENTRIES = 1024
POPULATION_ENTRIES = 2048
SPARSE_WORDS = 1024
SPARSE_TARGETS = 2 * SPARSE_WORDS
AXON_TARGETS = 65536


@dataclass(frozen=True)
class Geometry:
    """Table depths of a level, which also place the axon entry's fields.

    The axon index takes the low key bits and the tag the rest up to key bit
    21. The pointer sits above the count and the tag above the pointer, so a
    deeper population table moves the tag up and a deeper axon table narrows it.
    """

    axon_entries: int
    population_entries: int
    sparse_words: int

    def __post_init__(self):
        if self.tag_shift + self.tag_bits != 31:
            raise ValueError("the tag does not end below the valid bit")

    @property
    def sparse_targets(self):
        return 2 * self.sparse_words

    @property
    def index_bits(self):
        return self.axon_entries.bit_length() - 1

    @property
    def pointer_bits(self):
        return self.population_entries.bit_length() - 1

    @property
    def tag_bits(self):
        return 22 - self.index_bits

    @property
    def tag_shift(self):
        return 8 + self.pointer_bits


BASE = Geometry(AXON_ENTRIES, POPULATION_ENTRIES, SPARSE_WORDS)
LARGE = Geometry(2 * AXON_ENTRIES, 2 * POPULATION_ENTRIES, 2 * SPARSE_WORDS)

COUNTER_NAMES = ("ADMITTED", "ISSUED", "AGE_DROPS", "WAIT_DROPS", "UNROUTED_DROPS")
COUNTER_MAX = 0xFFFFFFFF

KIND_STRIDED = 0
KIND_SPARSE = 1


# Packet fields

def make_packet(header, age, key):
    return (header & 0x3F) << 34 | (age & 0x3) << 32 | (key & 0xFFFFFFFF)


def packet_age(packet):
    return (packet >> 32) & 0x3


def packet_key(packet):
    return packet & 0xFFFFFFFF


def with_age(packet, age):
    return (packet & ~(0x3 << 32)) | (age & 0x3) << 32


def core_entry(packet, target):
    return (packet & 0xFF_0000_FFFF) | (target & 0xFFFF) << 16


# Axon entry fields

def axon_entry(tag, pointer, count, valid=True, geometry=BASE):
    tag_mask = (1 << geometry.tag_bits) - 1
    pointer_mask = geometry.population_entries - 1
    return (int(valid) << 31) | (tag & tag_mask) << geometry.tag_shift | (pointer & pointer_mask) << 8 | (count & 0xFF)


def axon_fields(entry, geometry=BASE):
    valid = bool(entry >> 31 & 1)
    tag = entry >> geometry.tag_shift & (1 << geometry.tag_bits) - 1
    pointer = entry >> 8 & geometry.population_entries - 1
    count = entry & 0xFF
    return valid, tag, pointer, count


def make_key(prefix, tag, index, geometry=BASE):
    tag_mask = (1 << geometry.tag_bits) - 1
    return (prefix & 0x3FF) << 22 | (tag & tag_mask) << geometry.index_bits | (index & geometry.axon_entries - 1)


# Population entry fields

def strided_population(port, base, stride, count):
    low = (stride & 0xFFFF) << 16 | (base & 0xFFFF)
    high = KIND_STRIDED << 19 | (port & 0x7) << 16 | (count & 0xFFFF)
    return low, high


def sparse_population(port, first, count):
    low = first & 0xFFFF
    high = KIND_SPARSE << 19 | (port & 0x7) << 16 | (count & 0xFFFF)
    return low, high


def population_fields(low, high):
    return {
        "start": low & 0xFFFF,
        "stride": low >> 16 & 0xFFFF,
        "count": high & 0xFFFF,
        "port": high >> 16 & 0x7,
        "kind": high >> 19 & 0x1,
    }


@dataclass
class Tables:
    axon: list = None
    population: list = None
    sparse: list = None
    geometry: Geometry = BASE

    def __post_init__(self):
        if self.axon is None:
            self.axon = [0] * self.geometry.axon_entries
        if self.population is None:
            self.population = [(0, 0)] * self.geometry.population_entries
        if self.sparse is None:
            self.sparse = [0] * self.geometry.sparse_words

    def sparse_target(self, index):
        index %= self.geometry.sparse_targets
        word = self.sparse[index // 2]
        return (word >> 16 if index & 1 else word) & 0xFFFF

    def set_sparse_target(self, index, target):
        index %= self.geometry.sparse_targets
        word = self.sparse[index // 2]
        if index & 1:
            word = (word & 0x0000FFFF) | (target & 0xFFFF) << 16
        else:
            word = (word & 0xFFFF0000) | (target & 0xFFFF)
        self.sparse[index // 2] = word


@dataclass
class Registers:
    key_prefix: int = 0
    wait: int = 0x0010
    age: int = 0


@dataclass(frozen=True)
class Entry:
    port: int
    group: int
    data: int


@dataclass
class Counters:
    admitted: int = 0
    issued: int = 0
    age_drops: int = 0
    wait_drops: int = 0
    unrouted_drops: int = 0

    def bump(self, name, amount=1):
        setattr(self, name, min(getattr(self, name) + amount, COUNTER_MAX))

    def as_list(self):
        return [self.admitted, self.issued, self.age_drops, self.wait_drops, self.unrouted_drops]


@dataclass
class Result:
    entries: list
    counters: Counters
    outcomes: list


# Admission

def is_two_ages_behind(packet_age_value, current_age):
    return (current_age - packet_age_value) % 4 >= 2


def admit(port, packet, current_age):
    """Return the admitted packet, or None when it is dropped for age."""
    if port in CORE_PORTS:
        return with_age(packet, current_age)
    if is_two_ages_behind(packet_age(packet), current_age):
        return None
    return packet


# Lookup

def lookup(tables, key_prefix, key):
    """Return (pointer, count) on a hit, None on a miss."""
    geometry = tables.geometry
    valid, tag, pointer, count = axon_fields(tables.axon[key & geometry.axon_entries - 1], geometry)
    if not valid:
        return None
    if tag != (key >> geometry.index_bits) & (1 << geometry.tag_bits) - 1:
        return None
    if (key_prefix & 0x3FF) != (key >> 22) & 0x3FF:
        return None
    return pointer, count


# Population expansion

def population_targets(tables, population):
    fields = population_fields(*population)
    start = fields["start"]
    if fields["kind"] == KIND_STRIDED:
        stride = fields["stride"]
        return [(start + k * stride) % AXON_TARGETS for k in range(fields["count"])]
    return [tables.sparse_target(start + k) for k in range(fields["count"])]


def expand_population(tables, population, packet):
    """Return (port, entry data list) of one population for an admitted packet."""
    port = population_fields(*population)["port"]

    # Send the packet once to a link whatever the kind and count
    if port in LINK_PORTS:
        return port, [packet]

    return port, [core_entry(packet, target) for target in population_targets(tables, population)]


# Routing of a packet list

def route(tables, registers, packets):
    """Route (input port, packet) pairs with every output ready and no age change.

    Order groups are numbered from 0 in the order of the list, one for each
    population of an admitted packet and one for each default-route packet.
    """
    counters = Counters()
    entries = []
    outcomes = []
    group = 0
    current_age = registers.age & 0x3

    for port, packet in packets:

        # Admit or drop for age
        admitted = admit(port, packet, current_age)
        if admitted is None:
            counters.bump("age_drops")
            outcomes.append("age_drop")
            continue
        counters.bump("admitted")

        # Look up the key
        hit = lookup(tables, registers.key_prefix, packet_key(admitted))
        if hit is None:
            if port in CORE_PORTS:
                counters.bump("unrouted_drops")
                outcomes.append("core_miss")
                continue
            entries.append(Entry(OPPOSITE[port], group, admitted))
            counters.bump("issued")
            outcomes.append("default_route")
            group += 1
            continue

        pointer, count = hit
        if count == 0:
            counters.bump("unrouted_drops")
            outcomes.append("count_zero")
            continue

        # Expand every population
        for offset in range(count):
            population = tables.population[(pointer + offset) % tables.geometry.population_entries]
            target_port, data_list = expand_population(tables, population, admitted)
            for data in data_list:
                entries.append(Entry(target_port, group, data))
            counters.bump("issued", len(data_list))
            group += 1
        outcomes.append("routed")

    return Result(entries, counters, outcomes)
