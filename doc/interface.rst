Interface
=========

Wellington-RTR (``spike_router``) routes 40-bit spike packets between four
neuron cores and four chip links. This page is the behaviour that you can see
at the ports and registers. It is complete enough to write a testbench from,
and the reference model in ``model/`` follows it.

Ports
-----

Every data port is a valid/ready interface on ``clk_core``. A transfer happens
on a rising edge of ``clk_core`` when valid and ready are both high. An output
keeps valid high and its data stable until the transfer. An input follows the
same rule: the sender keeps valid high and its data stable until the
transfer. No ready depends combinationally on the valid of the same port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.5 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``age_tick``
     - in
     - 1
     - async
     - global age toggle; each edge starts a new age
   * - ``core<i>_in_valid``, ``_in_data``, ``_in_ready``
     - in, in, out
     - 1, 40, 1
     - ``clk_core``
     - packets from neuron core i (i = 0 to 3)
   * - ``core<i>_out_valid``, ``_out_data``, ``_out_ready``
     - out, out, in
     - 1, 40, 1
     - ``clk_core``
     - entries to neuron core i
   * - ``link_<d>_in_valid``, ``_in_data``, ``_in_ready``
     - in, in, out
     - 1, 40, 1
     - ``clk_core``
     - packets from chip link d (d = n, s, e, w)
   * - ``link_<d>_out_valid``, ``_out_data``, ``_out_ready``
     - out, out, in
     - 1, 40, 1
     - ``clk_core``
     - packets to chip link d
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``clk_reg``
     - register request and its direction (1 = write)
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains, stitched by the flow; ``scan_out`` is 0 in the RTL

Port numbers
~~~~~~~~~~~~

Tables and the model number the ports as follows. The opposite link is used
by the default route.

.. list-table::
   :header-rows: 1

   * - Number
     - Port
     - Opposite
   * - 0 to 3
     - ``core0`` to ``core3``
     - none
   * - 4
     - ``link_n``
     - 5 (``link_s``)
   * - 5
     - ``link_s``
     - 4 (``link_n``)
   * - 6
     - ``link_e``
     - 7 (``link_w``)
   * - 7
     - ``link_w``
     - 6 (``link_e``)

Packets
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:34]
     - header, carried unchanged
   * - [33:32]
     - age
   * - [31:0]
     - source key

An entry sent to a core has the packet's header (as admitted, so with its age),
the target axon in bits [31:16] and key bits [15:0] in bits [15:0]. An entry
sent to a link is the admitted packet itself.

Routing
-------

Admission
~~~~~~~~~

Each input port has a FIFO of four packets. ``<port>_in_ready`` is high when
the FIFO has room, ``CONTROL.enable`` is 1 and the core domain is out of reset.
A round-robin arbiter takes at most one packet a cycle from the FIFO heads.

- A packet from a core gets the current age (register ``AGE``) in bits [33:32].
- A packet from a link keeps its age. It is dropped and counted in
  ``AGE_DROPS`` when it is two or more ages behind, that is when
  (``AGE`` - age) mod 4 is 2 or 3.
- Every packet that is not dropped for age is counted in ``ADMITTED`` and
  looked up.
- In the metal revision ``spike_router_metal`` only, while
  ``CONTROL.age_check_off`` is 1 no link packet is dropped for age: it is
  admitted, counted in ``ADMITTED`` and looked up whatever its age, and
  ``AGE_DROPS`` does not count. Core packets are unaffected. The bit serves
  to bring chip-to-chip links up before the chips' age ticks are aligned.
  Let the write to ``CONTROL`` be performed in ``clk_core`` cycle c: a link
  packet that the arbiter takes in cycle c + 1 or later is judged by the new
  value, and one taken up to cycle c by the old one. Every link packet taken
  is counted once, in ``ADMITTED`` or in ``AGE_DROPS``.

Clearing ``CONTROL.enable`` stops new transfers at the inputs only. Packets
already inside the block are routed and delivered as usual.

Lookup
~~~~~~

The axon table has 1,024 entries, indexed by key bits [9:0].

.. list-table::
   :header-rows: 1

   * - Bits
     - Axon entry field
   * - [31]
     - valid
   * - [30:19]
     - tag, compared with key bits [21:10]
   * - [18:8]
     - population pointer
   * - [7:0]
     - population count

A key hits when the entry is valid, its tag equals key bits [21:10] and
``KEY_PREFIX`` equals key bits [31:22]. A hit selects the ``count``
population entries from ``pointer`` upwards, wrapping at 2,048. A hit with a
count of 0 is dropped and counted in ``UNROUTED_DROPS``.

A miss from a link is forwarded unchanged to the opposite link (the default
route). A miss from a core is dropped and counted in ``UNROUTED_DROPS``.

Populations
~~~~~~~~~~~

The population table has 2,048 entries of 64 bits, written as a low and a
high word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - [15:0]
     - base axon (strided) or first target index (sparse)
   * - low
     - [31:16]
     - stride (strided)
   * - high
     - [15:0]
     - count of targets
   * - high
     - [18:16]
     - target port number
   * - high
     - [19]
     - kind: 0 strided, 1 sparse
   * - high
     - [31:20]
     - reserved, written 0

A population whose target port is a link (4 to 7) produces one entry, the
packet, whatever its kind and count. A population whose target is a core
produces ``count`` entries, none for a count of 0.

- Strided: target k is (base + k x stride) mod 65,536, for k = 0 to count - 1.
- Sparse: target k is the sparse-list target at index (first + k) mod 2,048.

The sparse list holds 2,048 targets of 16 bits in 1,024 words. Target index t
is in word t / 2, bits [15:0] for an even t and bits [31:16] for an odd t.

Order
~~~~~

The entries of one population leave its port in order of k. Entries of
different populations, of different packets and of the default route may
interleave on a port in any order.

Output queues and the wait rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output has a queue of ``OUT_DEPTH`` entries (9). Each entry counted in
``ISSUED`` has been written into a queue and leaves through its port.

Entries aimed at a core queue wait for room without limit. A core that never
drains therefore stops the router until it drains again. In the ECO revision
the core can be disabled instead (see Core disable).

An entry aimed at a link queue, from a population or from the default route,
is dropped and counted in ``WAIT_DROPS`` when it has spent more than ``WAIT``
cycles blocked at a full queue. A cycle counts when the entry cannot be issued
for lack of room and the queue's full flag is set. The full flag is the
queue's occupancy registered once, so it lags the queue by one cycle. An entry
is dropped in the first counting cycle in which it has already waited ``WAIT``
counting cycles. With ``WAIT`` = 0 it is dropped in the first counting cycle.
A link queue that is not full never causes a drop. An entry counts from the
cycle in which its walker or the default route presents it, so an entry
queued behind a waiting one starts counting only when it is presented. A
``WAIT`` write applies from the next cycle to entries that are already
waiting: such an entry is dropped in the first counting cycle in which its
count is at least the new value.

Core disable
~~~~~~~~~~~~

This rule holds in the ECO revision ``spike_router_eco`` only. It lets a part
with a failed neuron core ship with three cores.

A walker entry aimed at a core whose ``CORE_DISABLE`` bit is set is dropped
instead of issued. It is not written into the core's queue, is not counted in
``ISSUED``, and is counted in ``WAIT_DROPS``. It does not wait for room, so a
walker that holds an entry for a full or stuck core drops it as soon as that
core is disabled. Each walker drops at most one entry a cycle, as it issues at
most one, and only an entry that it holds. Both walkers and the default route
can drop in one cycle, so ``WAIT_DROPS`` can grow by up to 3 a cycle. For every
walker entry, ``ISSUED`` or ``WAIT_DROPS`` grows by exactly one.

Let the write to ``CORE_DISABLE`` be performed in ``clk_core`` cycle c. An
entry that a walker presents in cycle c + 2 or later, including one that has
been waiting since before c, is judged by the new mask. An entry granted up to
cycle c + 1 is issued. Because ``reg_ack`` rises several ``clk_reg`` cycles
after cycle c, every entry presented after ``reg_ack`` has risen is judged by
the new mask, unless a core reset has cleared the mask in the meantime.

This gives the following outcomes at the ports, which are what a testbench
can check:

- while a core's bit is set, no entry of a population reaches that core, and
  the population's entries for other outputs arrive as in the base revision;
- when the bit is set during a population, the core receives a prefix of that
  population's entries for it, in order, and the rest are counted as drops;
- when the bit is cleared during a population, the dropped entries are
  followed by issued ones, in order, and no entry is both dropped and issued;
- when a core stops taking entries with its queue empty and populations of
  N entries in all (N greater than ``OUT_DEPTH``) are then aimed at it, the
  queue fills with ``OUT_DEPTH`` of them and the walkers wait. Setting the
  core's bit frees both walkers, and ``WAIT_DROPS`` grows by N minus
  ``OUT_DEPTH``. Which population's entries were issued is free when both
  walkers had entries for the core.

Clearing a bit lets the core's entries be issued again, waiting for room as
usual.

The mask acts only on walker entries for cores. Entries already in a disabled
core's queue stay there and leave through the port when the core takes them
(a core reset empties the queue). Link entries, the default route, admission
at the disabled core's own input port and every other count are unchanged.
``rst_core_n`` clears the mask, so software must write it again after a core
reset. ``rst_reg_n`` leaves it as it is.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in rising ``clk_core`` edges from the input transfer to the
first output transfer of that packet, with every output ready and no other
traffic. It is at most 12 for every population kind and input port: 12 for a
sparse population, 10 for a strided or link population and 8 for a link miss.

Two entries a cycle are sustained when every output is ready, packets bring
at least two entries each on average, the two walkers' current populations
aim at different queues, and the sparse lists follow the layout rule:

- every sparse list starts at an even target index, and
- a one-target list is written as a strided population of count 1.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``.

1. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and
   raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may start in the next cycle.

``clk_reg`` may stop while ``reg_req`` and ``reg_ack`` are both low; routing
goes on.

An access takes about four ``clk_reg`` cycles from the edge that samples
``reg_req`` to ``reg_ack``, and ``reg_ack`` falls one to two cycles after
``reg_req`` falls. The testbench must not depend on these counts. The
requester may hold ``reg_req`` high for any number of cycles after it sees
``reg_ack``; the access is performed once.

Every address is acknowledged. An unmapped address reads 0 and ignores writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 to 0x03FF
     - axon table
     - R/W
     - none
     - entry i at 0x0000 + i
   * - 0x1000 to 0x1FFF
     - population table
     - R/W
     - none
     - entry n: low word at 0x1000 + 2n, high word at 0x1000 + 2n + 1
   * - 0x2000 to 0x23FF
     - sparse list
     - R/W
     - none
     - word w at 0x2000 + w
   * - 0x4000
     - ``CONTROL``
     - R/W
     - 0
     - bit 0: enable; bit 1: ``age_check_off`` (metal revision only; the
       base and ECO revisions read 0 and ignore writes)
   * - 0x4001
     - ``WAIT``
     - R/W
     - 0x0010
     - bits [15:0]: wait limit in cycles
   * - 0x4002
     - ``KEY_PREFIX``
     - R/W
     - 0
     - bits [9:0]: key bits [31:22] of every routed key
   * - 0x4003
     - ``AGE``
     - R/W
     - 0
     - bits [1:0]: current age
   * - 0x4004
     - ``CORE_DISABLE``
     - R/W
     - 0
     - bits [3:0]: core c is disabled while bit c is set (ECO revision only;
       the base revision reads 0 and ignores writes)
   * - 0x4008
     - ``ADMITTED``
     - R, W clears
     - 0
     - packets admitted
   * - 0x4009
     - ``ISSUED``
     - R, W clears
     - 0
     - entries written into output queues
   * - 0x400A
     - ``AGE_DROPS``
     - R, W clears
     - 0
     - link packets dropped for age
   * - 0x400B
     - ``WAIT_DROPS``
     - R, W clears
     - 0
     - link entries dropped by the wait rule, and in the ECO revision walker
       entries dropped for a disabled core
   * - 0x400C
     - ``UNROUTED_DROPS``
     - R, W clears
     - 0
     - misses from cores and hits with a population count of 0

Unused register bits read 0. Counters are 32 bits. Each cycle a counter
becomes the smaller of its value plus that cycle's events and 0xFFFFFFFF. A
write of any value clears a counter, and the events of the write's cycle are
counted after the clear.

Population writes
~~~~~~~~~~~~~~~~~

A low-word write does not reach the table. It is held in a staging register
together with its entry number, replacing any earlier staged word. A
high-word write to entry n commits the staged low word and the written high
word to entry n, and empties the staging register, only when the staging
register holds a low word for the same entry n. Otherwise the high-word write
is ignored and the entry keeps its old content. A core reset empties the
staging register. Reads of either word return the table's content, never the
staged word.

Age
~~~

``age_tick`` is synchronized into ``clk_core``. Hold each level of
``age_tick`` for at least two ``clk_core`` cycles. Each change of its
synchronized level advances ``AGE`` by one, modulo 4. After a core reset the
first synchronized level is taken as the reference, so a high ``age_tick`` at
reset release is not an edge. A change of ``age_tick`` before the fourth
rising ``clk_core`` edge after ``rst_core_n`` rises (the fifth, where the pin
rises close to an edge) may be taken as the reference; every later change
advances ``AGE``. A write to ``AGE`` takes effect in the next cycle. When the write and an edge fall in the same cycle, the written value
wins and the edge is lost.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - table write and a lookup of the same entry
     - a lookup that reads the table after the write's cycle sees the new
       content; packets already past the table keep the old one. Which packets
       those are is not visible at the ports, so write tables while
       ``CONTROL.enable`` is 0 and the block is idle, or accept either outcome
   * - register access and a walker on one sparse bank
     - the register access is served first and the walker reads in the next
       cycle, so it sees a word written in that cycle
   * - register access to the axon or population table during traffic
     - the access takes the table for one cycle, and every lookup or
       population fetch of that cycle waits one cycle, whatever bank it
       reads; no packet is lost
   * - two walkers and the default route on one output queue
     - round robin per queue; each waiting source is served within three
       cycles while the queue has room; their order on the port is free
   * - counter clear and events in the same cycle
     - the counter is cleared and that cycle's events are counted, so it reads
       0 to 3. The cycle is not visible at the ports, so after ``reg_ack`` of
       the clear the counter holds at most the events since the clear was
       requested
   * - two low-word population writes before a high-word write
     - the second replaces the first; see Population writes
   * - ``AGE`` write and an ``age_tick`` edge in the same cycle
     - the written value wins
   * - ``KEY_PREFIX`` write during traffic
     - each lookup compares the whole old or the whole new prefix; every
       packet taken in after ``reg_ack`` rises is compared with the new one

Resets
------

Each reset is asserted and released synchronously inside its own domain:
the logic is reset at the third rising edge of the domain's clock after the
pin falls, and leaves reset at the third rising edge after the pin rises (the
fourth, where the pin changes close to an edge). The handshake outputs of a
domain change only on rising edges of its clock. They go low at the edge
before the one at which the logic is reset, and stay low until the edge at
which it leaves reset. An input transfer on an edge before the outputs fall
is taken and then lost in the reset, as are the packets and entries inside.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - every ``*_in_ready`` and ``*_out_valid`` is low from the edge before
       the logic is reset until it leaves reset. FIFOs, walkers, queues and
       the pipeline are emptied, counters, ``CONTROL``, ``WAIT``,
       ``KEY_PREFIX``, ``AGE``, ``CORE_DISABLE`` (ECO revision) and the
       population staging register return to their reset values. A register
       access in progress waits and is performed after the reset ends. An
       access performed before the reset whose ``reg_ack`` had not risen
       when the pin fell can be performed again after the reset, so its
       register write can be undone by the reset or take effect again (a
       ``CONTROL`` write, for example, can set ``enable`` again), and a read
       returns the data of either. An access whose ``reg_ack`` had risen is
       not performed again. ``reg_ack`` rises up to three ``clk_reg`` cycles
       after ``rst_core_n`` falls for an access performed before the reset;
       a later ``reg_ack`` belongs to an access performed after the reset.
       Table contents are kept.
   * - ``rst_reg_n``
     - ``reg_ack`` is low from the edge before the register port is reset
       until it leaves reset, and the register port returns to idle. An
       access in progress may or may not take effect. Routing is not
       disturbed. Registers, counters, the population staging register and
       the tables keep their contents. The first request after the reset is
       accepted once the core side has finished any access that was in
       progress.

Both clocks must run while a reset pin is low, for at least four cycles of
the domain's clock, so that the reset reaches the logic.

Large-table derivative
----------------------

The large-table derivative ``spike_router_large`` has the metal revision's
function with every table twice as deep, for 2,048 source neurons, 4,096
populations and 4,096 sparse targets. Its ports, packets, registers at 0x4000
and up, resets, latency and throughput are those of the metal revision. Only
the tables, the widths of indexes and pointers and the table addresses differ,
as given here. Every other section of this page holds for it unchanged.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Base and revisions
     - Large-table derivative
     - Bank of an entry
   * - axon
     - 1,024 entries, key bits [9:0]
     - 2,048 entries, key bits [10:0]
     - index bit 10
   * - population
     - 2,048 entries of 64 bits
     - 4,096 entries of 64 bits
     - index bits [1:0]
   * - sparse list
     - 2,048 targets in 1,024 words
     - 4,096 targets in 2,048 words
     - word bit 0

.. list-table::
   :header-rows: 1

   * - Bits
     - Axon entry field in the derivative
   * - [31]
     - valid
   * - [30:20]
     - tag, compared with key bits [21:11]
   * - [19:8]
     - population pointer
   * - [7:0]
     - population count

A key hits when the entry at key bits [10:0] is valid, its tag equals key
bits [21:11] and ``KEY_PREFIX`` equals key bits [31:22]. A hit selects the
``count`` population entries from ``pointer`` upwards, wrapping from 4,095 to
0. A sparse population's target k is the sparse-list target at index
(first + k) mod 4,096, where first is the low word's bits [15:0]. Target
index t is in word t / 2, bits [15:0] for an even t and bits [31:16] for an
odd t. The population entry's fields are those of the base revision.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Content in the derivative
     - Base and revisions
   * - 0x0000 to 0x07FF
     - axon entry i at 0x0000 + i
     - axon table at 0x0000 to 0x03FF
   * - 0x0800 to 0x0FFF
     - unmapped
     - unmapped
   * - 0x1000 to 0x2FFF
     - population entry n, low word at 0x1000 + 2n, high word at
       0x1000 + 2n + 1
     - population table at 0x1000 to 0x1FFF, sparse list at 0x2000 to
       0x23FF
   * - 0x3000 to 0x37FF
     - sparse word w at 0x3000 + w
     - unmapped
   * - 0x3800 to 0x3FFF
     - unmapped
     - unmapped
   * - 0x4000 and up
     - registers as in the metal revision
     - registers

As in every level, every address is acknowledged, an unmapped address reads
0 and ignores writes, and no table changes. Note that 0x2000 to 0x23FF, the
base revision's sparse list, holds population entries 2,048 to 2,559 in the
derivative, so software for the base revision must not be run on it
unchanged.

Throughput conditions
~~~~~~~~~~~~~~~~~~~~~

The banks split the tables as in the base revision: the axon bank is the
index's top bit, the population bank the index's two low bits and the sparse
bank the word address's low bit. Two entries a cycle are therefore sustained
under the conditions of Latency and throughput, with the same layout rule for
sparse lists: every sparse list starts at an even target index, and a
one-target list is written as a strided population of count 1. A list may
cross the wrap from target 4,095 to 0, and a population run may cross from
entry 4,095 to 0, at full rate.

Concurrent requests in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - low-word write to entry n, then a high-word write to entry n + 2,048
       or n - 2,048
     - the entry numbers differ, so the high-word write is ignored and the
       staged word stays; the staging register compares all 12 bits of the
       entry number
   * - low-word write to entry n above 2,047, then the high-word write to n
     - the entry is committed as for any other entry
   * - register access to an axon entry at or above 1,024 during traffic
     - the access takes axon bank 1 for one cycle and, as in the base
       revision, every lookup of that cycle waits one cycle; no packet is
       lost
   * - register access to a population entry during traffic
     - the access takes the bank given by the entry's bits [1:0] for one
       cycle and, as in the base revision, every population fetch of that
       cycle waits one cycle; no packet is lost
   * - register access and a walker on one sparse bank
     - as in the base revision, the register access is served first and the
       walker reads in the next cycle
   * - access to an unmapped address during traffic
     - no bank is taken and routing is not disturbed

A core reset keeps every table, the upper halves included, and empties the
staging register. A register access in the first ``clk_core`` cycle after a
core reset ends, or in the first ``clk_reg`` cycle after a register reset
ends, is performed as described in Resets, at any table address.
