#!/usr/bin/env python3
# Reference model self-check

import sys

from router_model import (
    LARGE,
    Registers,
    Tables,
    axon_entry,
    axon_fields,
    make_key,
    route,
    sparse_population,
    strided_population,
)

failures = 0


def check(name, tables, registers, packets, expected_entries, expected_counters):
    global failures
    result = route(tables, registers, packets)
    got_entries = [(e.port, e.group, e.data) for e in result.entries]
    got_counters = result.counters.as_list()
    if got_entries == expected_entries and got_counters == expected_counters:
        print(f"PASS {name}")
        return
    failures += 1
    print(f"FAIL {name}")
    print(f"  entries  expected {[(p, g, hex(d)) for p, g, d in expected_entries]}")
    print(f"           got      {[(p, g, hex(d)) for p, g, d in got_entries]}")
    print(f"  counters expected {expected_counters}")
    print(f"           got      {got_counters}")


def check_value(name, got, expected):
    global failures
    if got == expected:
        print(f"PASS {name}")
        return
    failures += 1
    print(f"FAIL {name}: expected {expected:#x}, got {got:#x}")


# Check field packing against hand-encoded words
print("field packing")
check_value("axon entry", axon_entry(0x0AB, 0x7FF, 2), 0x855FFF02)
check_value("strided low word", strided_population(2, 0xFFF0, 0x0008, 4)[0], 0x0008FFF0)
check_value("strided high word", strided_population(2, 0xFFF0, 0x0008, 4)[1], 0x00020004)
check_value("sparse high word", sparse_population(3, 5, 2)[1], 0x000B0002)

# Wrap strided targets at 65,536 and the pointer at 2,048
print("strided wrap")
tables = Tables()
tables.axon[0x012] = 0x855FFF02
tables.population[2047] = (0x0008FFF0, 0x00020004)
tables.population[0] = (0x00000000, 0x00060000)
check(
    "core1 packet, pointer 2047, strided core2 and link_e",
    tables,
    Registers(key_prefix=0x155, age=2),
    [(1, 0xB45542AC12)],
    [
        (2, 0, 0xB6FFF0AC12),
        (2, 0, 0xB6FFF8AC12),
        (2, 0, 0xB60000AC12),
        (2, 0, 0xB60008AC12),
        (6, 1, 0xB65542AC12),
    ],
    [1, 5, 0, 0, 0],
)

# Read sparse lists from odd starts, one wrapping at 2,048
print("sparse odd start")
tables = Tables()
tables.axon[0x3FF] = 0xFFF80502
tables.population[5] = (0x000007FF, 0x00080003)
tables.population[6] = (0x00000005, 0x000B0002)
tables.sparse[1023] = 0xBEEF1234
tables.sparse[0] = 0x22221111
tables.sparse[2] = 0x5555AAAA
tables.sparse[3] = 0x77776666
check(
    "link_n packet, sparse core0 from 2047, sparse core3 from 5",
    tables,
    Registers(key_prefix=0x155, age=2),
    [(4, 0x06557FFFFF)],
    [
        (0, 0, 0x06BEEFFFFF),
        (0, 0, 0x061111FFFF),
        (0, 0, 0x062222FFFF),
        (3, 1, 0x065555FFFF),
        (3, 1, 0x066666FFFF),
    ],
    [1, 5, 0, 0, 0],
)

# Send link packets at age offsets 0 to 3
print("two-ages drop")
check(
    "link_s packets aged 1, 0, 3, 2",
    Tables(),
    Registers(key_prefix=0, age=1),
    [(5, 0x01FFFFFFFF), (5, 0x00FFFFFFFF), (5, 0x03FFFFFFFF), (5, 0x02FFFFFFFF)],
    [(4, 0, 0x01FFFFFFFF), (4, 1, 0x00FFFFFFFF)],
    [2, 2, 2, 0, 0],
)

# Drop a core miss and a count-0 hit
print("core miss and count 0")
tables = Tables()
tables.axon[0x012] = 0x85580000
check(
    "core3 miss aged 3 with AGE = 0",
    tables,
    Registers(key_prefix=0x155, age=0),
    [(3, 0x03FFFFFFFF)],
    [],
    [1, 0, 0, 0, 1],
)
check(
    "core0 hit with count 0",
    tables,
    Registers(key_prefix=0x155, age=0),
    [(0, 0x005542AC12)],
    [],
    [1, 0, 0, 0, 1],
)

# Forward link misses to the opposite link
print("link miss")
tables = Tables()
tables.axon[0x012] = 0x85580001
tables.population[0] = (0x00001234, 0x00000001)
check(
    "link_e tag miss, link_n prefix miss, link_w hit",
    tables,
    Registers(key_prefix=0x155, age=0),
    [(6, 0xFC5542B012), (4, 0x005502AC12), (7, 0x005542AC12)],
    [(7, 0, 0xFC5542B012), (5, 1, 0x005502AC12), (0, 2, 0x001234AC12)],
    [3, 3, 0, 0, 0],
)

# Pack the derivative's fields: tag [30:20] against key bits [21:11], pointer [19:8]
print("large-table fields")
check_value("large axon entry", axon_entry(0x5AB, 0xFFF, 2, geometry=LARGE), 0xDABFFF02)
check_value("large axon tag", axon_fields(0xDABFFF02, LARGE)[1], 0x5AB)
check_value("large axon pointer", axon_fields(0xDABFFF02, LARGE)[2], 0xFFF)
check_value("large key", make_key(0x155, 0x5AB, 0x412, LARGE), 0x556D5C12)
check_value("base key", make_key(0x155, 0x0AB, 0x012), 0x5542AC12)

# Tell the halves apart by key bit 10 and wrap pointers and sparse lists at 4,096
# Entries 0x012 and 0x412 hold the same tag. The first runs from population
# 4095 to 0, the second reads a sparse list from target 4094 to 1.
print("large-table halves and wraps")
tables = Tables(geometry=LARGE)
tables.axon[0x012] = axon_entry(0x5AB, 4095, 2, geometry=LARGE)
tables.axon[0x412] = axon_entry(0x5AB, 2048, 1, geometry=LARGE)
tables.axon[0x7FF] = axon_entry(0x7FF, 2049, 1, geometry=LARGE)
tables.population[4095] = strided_population(2, 0x1000, 0x0001, 2)
tables.population[0] = strided_population(6, 0x0000, 0x0000, 1)
tables.population[2048] = sparse_population(3, 4094, 4)
tables.population[2049] = sparse_population(0, 4095, 3)
tables.sparse[2047] = 0xBEEF1234
tables.sparse[0] = 0x22221111
check(
    "core1 to entry 0x012, link_n to 0x412, link_s with key bit 11 inverted, core0 with bit 21 inverted",
    tables,
    Registers(key_prefix=0x155, age=2),
    [(1, 0x00556D5812), (4, 0x02556D5C12), (5, 0x02556D5012), (0, 0x00554D5812)],
    [
        (2, 0, 0x0210005812),
        (2, 0, 0x0210015812),
        (6, 1, 0x02556D5812),
        (3, 2, 0x0212345C12),
        (3, 2, 0x02BEEF5C12),
        (3, 2, 0x0211115C12),
        (3, 2, 0x0222225C12),
        (4, 3, 0x02556D5012),
    ],
    [4, 8, 0, 0, 1],
)
check(
    "link_w to entry 0x7FF, sparse core0 from 4095",
    tables,
    Registers(key_prefix=0x155, age=2),
    [(7, 0x02557FFFFF)],
    [(0, 0, 0x02BEEFFFFF), (0, 0, 0x021111FFFF), (0, 0, 0x022222FFFF)],
    [1, 3, 0, 0, 0],
)

if failures:
    print(f"model self-check FAILED: {failures} check(s)")
    sys.exit(1)
print("model self-check passed")
