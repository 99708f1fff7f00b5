Leszno-SID interface
====================

Leszno-SID (``sid_engine``) resolves SRv6 micro-SID headers for one port group of the edge
router. It accepts one 640-bit header per cycle of ``clk``, resolves it in one of ``LANES``
identical lanes, and returns exactly one 704-bit result for every header that it accepts.
Tables are written and read over APB. This page specifies what is seen at the ports and
registers, and is the reference for the testbench and the reference model.

``LANES`` is 8. Every figure below that depends on it is given for 8 lanes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - ``clk``
     - a header is offered
   * - ``in_data[639:0]``
     - in
     - ``clk``
     - the header, layout in `Header`_
   * - ``in_ready``
     - out
     - ``clk``
     - the engine takes the header when ``in_valid`` and ``in_ready`` are high at a rising edge
   * - ``out_valid``
     - out
     - ``clk``
     - a result is offered
   * - ``out_data[703:0]``
     - out
     - ``clk``
     - the result, layout in `Result`_
   * - ``out_ready``
     - in
     - ``clk``
     - the receiver takes the result when ``out_valid`` and ``out_ready`` are high at a rising edge
   * - ``apb_pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``apb_pclk``
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - ``apb_pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - ``apb_pclk``
     - the access failed and had no effect on the tables, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - ``clk``, ``apb_pclk``
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the reset synchronizers for scan test, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``, ``apb_pclk``
     - scan chains, see `Scan`_

Both handshakes follow the usual valid/ready rules. The engine never withdraws ``out_valid`` or
changes ``out_data`` while ``out_valid`` is high and ``out_ready`` is low, except when
``rst_n`` is asserted. ``in_ready`` does not depend on ``in_valid`` in the same cycle.
``in_ready`` and ``out_valid`` come from flip-flops, and are forced low directly by
``rst_n`` (see `Resets`_). ``out_ready`` goes only into a flip-flop.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 127:0
     - DA
     - IPv6 destination address, the active uSID carrier
   * - 255:128
     - SRH entry 0
     - Segment List[0] of the segment routing header
   * - 383:256
     - SRH entry 1
     - Segment List[1]
   * - 511:384
     - SRH entry 2
     - Segment List[2]
   * - 543:512
     - handle
     - packet handle, returned unchanged
   * - 551:544
     - SL
     - segments left
   * - 552
     - headend
     - 1 requests headend encapsulation with a policy
   * - 558:553
     - policy
     - headend policy index
   * - 578:559
     - flow label
     - IPv6 flow label
   * - 639:579
     - reserved
     - carried through unchanged

Addresses are stored with the first byte on the wire in the most significant bits, so a
carrier holds the 32-bit locator block in bits 127:96 and the uSIDs in bits 95:80 (the
active uSID), 79:64, 63:48, 47:32, 31:16 and 15:0.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 639:0
     - header
     - the rewritten header, in the header's layout
   * - 659:640
     - adjacency
     - from the function entry, 0 on a drop
   * - 675:660
     - VRF
     - from the function entry, 0 on a drop
   * - 679:676
     - behavior
     - see `Behaviors`_
   * - 683:680
     - drop code
     - 0 when the header is forwarded, see `Drop codes`_
   * - 688:684
     - steps
     - number of loop steps taken, 0 to 24
   * - 703:689
     - reserved
     - 0

The step count needs five bits, because a header can take 24 steps.

Resolution
----------

A header is resolved in three phases: headend packing (only with the headend bit), the uSID
loop, and the function lookup. The reference model in ``model/`` implements the rules
below and is the arbiter of every result.

Headend packing
~~~~~~~~~~~~~~~

With the headend bit set, the policy word at the header's policy index replaces the DA,
the three SRH entries and SL. A policy word holds the locator block in bits 255:224 and
uSID k (k = 1 to 14) in bits 223-16(k-1) down to 208-16(k-1). The policy's uSIDs are
those before its first zero uSID, and their number n decides the containers:

.. list-table::
   :header-rows: 1

   * - n
     - containers
     - DA
     - SRH entry 0
     - SRH entry 1
     - SRH entry 2
     - SL
   * - 0
     - none
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - 1 to 6
     - C0
     - C0
     - C0
     - 0
     - 0
     - 0
   * - 7 to 12
     - C0, C1
     - C0
     - C1
     - C0
     - 0
     - 1
   * - 13 or 14
     - C0, C1, C2
     - C0
     - C2
     - C1
     - C0
     - 2

Container Cj holds the block followed by uSIDs 6j+1 to 6j+6, with zero in every slot past
uSID n. A policy with n = 0 ends the header with drop code EMPTY_POLICY and no loop step.
The handle, the flow label, the headend and policy fields and the reserved bits are kept.

uSID loop
~~~~~~~~~

Each loop step takes the active uSID (DA bits 95:80) and does the following.

1. If DA bits 127:96 differ from the lane's locator block, the header is transit. The loop
   ends without a shift and the function lookup uses function index 0. The step counts as
   one.
2. Otherwise the trie is read. The root word is taken at the uSID's upper byte. If its node
   bit is 0, its direct leaf applies. If it is 1, the node word at
   ``{node number, uSID[7:3]}`` is read and the leaf is the 16 bits at
   ``16*uSID[2:0]`` of that word.
3. The leaf decides:

   .. list-table::
      :header-rows: 1

      * - valid
        - shift
        - final
        - action
      * - 0
        - x
        - x
        - end with drop code NO_SID
      * - 1
        - 1
        - 0
        - shift, then take another step
      * - 1
        - 1
        - 1
        - shift, then the function lookup with the leaf's index
      * - 1
        - 0
        - 1
        - the function lookup with the leaf's index, no shift
      * - 1
        - 0
        - 0
        - end with drop code NO_SID

A shift moves DA bits 79:0 to bits 95:16 and fills bits 15:0 with zero, keeping the block.
If the new active uSID is zero, the carrier is empty and the container advances:

* SL = 0: the header ends with drop code END_OF_PATH.
* SL from 1 to 3: SL is decremented and SRH entry SL (the new value) is copied into the DA.
  The next step checks the block of the new DA.
* SL above 3: the entry is not on the bus, so the header ends with drop code NO_ENTRY.

The same rules apply to the shift of a leaf with shift and final both 1, before the function
lookup. The check for an empty carrier is made only after a shift, so a DA whose active uSID
is zero on arrival looks up uSID 0. Every step that continues consumes one uSID, and at most three
advances are possible, so a header takes at most 24 steps.

Function lookup
~~~~~~~~~~~~~~~

The function entry at the index gives the behavior, adjacency and VRF. The result holds the
header as the loop left it, with SL updated. A dropped header also carries the header as
the loop or the packing left it.

Behaviors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - result
   * - 0
     - FORWARD
     - forward on the rewritten DA to the adjacency
   * - 1
     - DECAP
     - remove the outer header and look the inner packet up in the VRF
   * - 2
     - LOCAL
     - deliver to the local host stack in the VRF
   * - 3
     - DROP
     - drop code ADMIN, adjacency and VRF 0
   * - 4 to 15
     - reserved
     - drop code BAD_BEHAVIOR, adjacency and VRF 0

The behavior field of the result is the function entry's code, or 0 when the loop or the
packing ended the header.

Drop codes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - NONE
     - forwarded
   * - 1
     - NO_SID
     - trie miss, or a leaf with shift and final both 0
   * - 2
     - END_OF_PATH
     - a shift emptied the carrier with SL = 0
   * - 3
     - NO_ENTRY
     - a shift emptied the carrier with SL above 3
   * - 4
     - EMPTY_POLICY
     - headend policy with no uSID
   * - 5
     - ADMIN
     - function behavior DROP
   * - 6
     - BAD_BEHAVIOR
     - reserved function behavior

Lanes and order
---------------

A header goes to lane ``(h * LANES) >> 16``, where h is the XOR of the eight 16-bit slices of
the DA as it arrives (before headend packing), flow label bits 15:0 and flow label bits 19:16
(zero-extended). With 8 lanes that is ``h[15:13]``. Each lane holds up to four waiting
headers and resolves one at a time, in arrival order, so the results of one flow leave in
arrival order. Results of different lanes leave in any order, but none waits for ever.
Lanes 0 to 3 form the north row and lanes 4 to 7 the south row. Within a row the lanes with
a waiting result are served in round-robin order, and when both rows hold results the output
takes one from each row in turn. A header waits at the input while its lane is full, and the
headers behind it wait too.

Timing
~~~~~~

Latency counts from the edge that accepts a header to the edge that delivers its result,
with an empty engine and ``out_ready`` high. A header that ends after one loop step takes
11 cycles, and one with the headend bit 12. Each further step adds 4 cycles. A header that
ends in packing (EMPTY_POLICY) takes at most 16. A busy lane starts a header's first step in the
cycle after the previous header's last step, so eight lanes resolve up to 2.0 steps per
cycle. A header that ends in packing holds its lane for four cycles.

Tables
------

Each lane has its own copy of every table. Writes go to all lanes, and a read returns one
lane's copy.

.. list-table::
   :header-rows: 1

   * - code
     - table
     - words
     - parts of 64 bits
     - word layout
   * - 0
     - trie root
     - 256
     - 1
     - bits 15:0 direct leaf, 18:16 node number, 19 node bit, 63:20 unused
   * - 1
     - trie node
     - 256
     - 2
     - eight 16-bit leaves, leaf i in bits 16i+15:16i
   * - 2
     - function
     - 256
     - 1
     - bits 3:0 behavior, 23:4 adjacency, 39:24 VRF, 63:40 unused
   * - 3
     - policy
     - 64
     - 4
     - see `Headend packing`_
   * - 4
     - lane registers
     - 1
     - 1
     - word 0 bits 31:0 locator block, 63:32 read as 0
   * - 5
     - counters
     - 4
     - 1
     - read only, see `Counters`_

A leaf holds the function index in bits 7:0, final in bit 13, shift in bit 14 and valid in
bit 15. Bits 12:8 are ignored.

Part p of a word is its bits 64p+63:64p. Unused bits are stored and read back. Tables are
not initialized by reset: their contents after power-up are unknown, and survive both
resets.

A word of more than one part is collected in each lane's row buffer and written to the SRAM
once, when its last part (part 1 of a node word, part 3 of a policy word) arrives. The
buffer is tagged with the table, the address and the parts received. A part that is not
the last and names another table or address than the tag starts a new tag. The last part
writes the word only if the tag names its table and address and holds every earlier part;
otherwise it fails with PSLVERR, nothing is written, and the tag is cleared. A successful
last part clears the tag too, and so does either reset. Single-part tables and reads do not
touch the buffer.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - counts
   * - 0
     - headers accepted
   * - 1
     - results delivered
   * - 2
     - results delivered with a drop code
   * - 3
     - loop steps of the results delivered
   * - 4 to 255
     - reserved, fail with PSLVERR

The counters count at the engine's ports, and a read returns the same count whatever lane it
names. They are 64 bits, wrap, and are cleared by the core reset. A read returns the count as
of a cycle between the start and the end of the access.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5349_4401
   * - 0x004
     - STATUS
     - RO
     - bit 0 the last table command failed, bit 1 a command is in progress, which no access sees (it reads 0)
   * - 0x008
     - LANES
     - RO
     - number of lanes
   * - 0x010
     - CMD_ADDR
     - RW
     - bits 7:0 word address, 10:8 table, 13:12 part, 18:16 lane to read
   * - 0x014
     - WDATA_LO
     - RW
     - bits 31:0 of the part to write
   * - 0x018
     - WDATA_HI
     - RW
     - bits 63:32 of the part to write
   * - 0x01C
     - CMD
     - WO
     - bit 0: 1 writes the part, 0 reads it. Reads as 0.
   * - 0x020
     - RDATA_LO
     - RO
     - bits 31:0 of the last part read
   * - 0x024
     - RDATA_HI
     - RO
     - bits 63:32 of the last part read

RW registers reset to 0 on ``apb_presetn``. Writes to RO registers and accesses to other
addresses complete with PSLVERR and have no effect. Unused bits read as 0, and writes to them
are ignored.

A write to CMD starts a table command and holds the access phase (``apb_pready`` low) until
the command is done in every lane concerned. It then completes with PSLVERR if:

* the core was in reset when the access started, or a core reset interrupted the command,
* the table is 6 or 7, the address or part is beyond the table, or a write names the counters,
* a read names a lane of ``LANES`` or above,
* the row buffer rejected the last part.

A command that fails before it reaches the lanes has no effect on the tables. A command that
a core reset interrupts may have reached some lanes and not others, so software must write the
word again. A successful read leaves the part in RDATA. Every other access while the core is in
reset, to any address, also completes with PSLVERR and has no effect, one cycle after its
setup phase, except in the windows that Resets gives after ``rst_n`` falls and after
``apb_presetn`` rises.

Tables and lookups
~~~~~~~~~~~~~~~~~~

A lane reads and writes each SRAM through its only port. A lookup takes the port first,
and a table access uses the next cycle in which no lookup needs it, so table accesses never
stall the headers. Every lookup sees a whole word, either the old or the new one. Headers
accepted after a write command has completed see the new word, and headers whose results
were delivered before the write access started saw the old one. For headers in flight
during the command the order is free, and each of their lookups sees the old or the new
word. The same holds for the locator block. A header may see an old word of one table and
a new word of another, because each command writes one word.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the engine.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - event
     - core reset (``rst_n`` low)
     - APB reset (``apb_presetn`` low)
   * - minimum length
     - 20 ns, with ``clk`` and ``apb_pclk`` running
     - 40 ns, with ``clk`` and ``apb_pclk`` running
   * - header port
     - ``in_ready`` low at once, no header accepted until the lanes are out of reset
     - not affected
   * - result port
     - ``out_valid`` low at once
     - not affected
   * - headers in flight
     - discarded without results, at most 64
     - not affected
   * - APB
     - every access completes with PSLVERR and no effect on the tables, except in the windows below
     - no access is taken; ``apb_pready`` is low
   * - a table command in flight
     - completes with PSLVERR (some lanes may hold the new word), or normally if every lane concerned had done it before the reset
     - the command runs to the end in every lane or in none; its outcome is lost
   * - row buffer tag
     - cleared, also of a part that the reset cuts
     - cleared, also of a part that the reset cuts
   * - tables, locator block
     - kept
     - kept
   * - counters
     - cleared
     - kept
   * - registers
     - kept
     - cleared

``in_ready`` rises no later than 16 cycles of ``clk`` after ``rst_n`` rises. A header
offered before that waits. An APB access that starts within four cycles of ``apb_pclk``
after ``rst_n`` falls or rises can end either with PSLVERR and no effect or normally, and one
that starts later after the rise completes normally. After ``apb_presetn`` rises, an access
waits with ``apb_pready`` low for up to six cycles of ``apb_pclk`` and then completes normally,
or with PSLVERR while the core is in reset. Neither reset makes the other side start a command.

The 64 headers that a core reset can discard are the two in the input skid register, seven
in each lane, four in the two row buffers of the merge, and two in the output skid register.
A lane holds four waiting headers, one in the loop, and two more between its function
stage and its two-entry output buffer.

Scan
----

Every flip-flop is on a scan chain except the reset synchronizers, which ``test_mode``
bypasses. Chains never mix clocks. Chains 0 to 14 hold ``clk`` flip-flops, the lanes'
chains included, and chain 15 holds the ``apb_pclk`` flip-flops. In shift, ``scan_en`` is 1,
``test_mode`` is 1 and both clocks run at 100 MHz. The scan flip-flops have only an
inverted output, so a bit is inverted at every stage of a chain.
