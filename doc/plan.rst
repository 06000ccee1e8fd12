Jadraque-VALU specification
===========================

Jadraque-VALU is the FP32 dot-product ALU and register file of one shader-core
slice. Eight lanes execute the same operation in each cycle on their own
registers, and one source can be taken from a uniform buffer that all lanes
share. The block is an ASAP7 hard macro with two levels. The lane tile
``valu_lane`` is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). The top ``valu`` holds the eight tiles, the nine SRAMs and the
top logic. The core clock runs at 1,066.67 MHz (0.9375 ns) at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation.

This document fixes the arithmetic, the operation format, the pipeline edge by
edge, the ordering rules, the resets, the register map, the floorplan and the
clocking. What is seen at the ports is tabulated in the interface guide
(*Jadraque-VALU interface*). The reference model in ``model/valu_model.py``
follows this document and is bit-exact with the RTL.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Planned cells
     - Contents
   * - ``valu_lane`` (x8)
     - tile
     - 13,100 each
     - operand select and hold register, swizzle, negate and absolute value,
       four 24x24 multipliers, exponent compare, alignment, carry-save
       reduction, adder, normalize and round, broadcast feed-through
   * - top logic
     - top
     - 17,000
     - intake, decode and issue, slot tables, SRAM read and write paths,
       load buffer, export buffer, AHB-Lite slave, counters, resets
   * - register file
     - top
     - 8 SRAMs
     - ``fakeram7_64x256`` behind ``valu_rf_sram``, instances
       ``u_rf_b{0,1}_{x,y,z,w}``
   * - uniform buffer
     - top
     - 1 SRAM
     - ``fakeram_256x128`` behind ``valu_ub_sram``, instance ``u_ub``

The alignment window width is the RTL parameter ``ALIGN_WIDTH``, accepted from
60 to 90, and set to bring the tile nearest the 28,000 cells first planned.
The first synthesis of the tile gave 12,021 cells at 60, 12,523 at 76 and
13,103 at 90, so ``ALIGN_WIDTH`` is 90 and the tile's planned size is
corrected to about 13,100 cells. No logic is added to reach a count. The
block then holds about 122,000 cells in place of the 241,000 first planned.

Data layout
-----------

A register holds one vec4 for each lane. Register ``r`` (0 to 127) lives in
bank ``r[0]`` at SRAM row ``r[6:1]``, one SRAM for each component. An SRAM
row holds one component for all eight lanes, lane ``i`` at bits
``[32*i +: 32]``. A uniform entry (0 to 255) is one vec4, with x at bits
``[31:0]`` and w at bits ``[127:96]``.

On the load and export buses, lane ``i`` component ``c`` (x = 0, y = 1,
z = 2, w = 3) is at bits ``[128*i + 32*c +: 32]``.

Operation format
----------------

An operation is one 64-bit word on ``op_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - opcode
     - 0 DP4, 1 DP3, 2 DPH, 3 EXPORT
   * - 61:55
     - dst
     - destination register
   * - 54:53
     - dst_comp
     - destination component (0 x to 3 w)
   * - 52:46
     - a_reg
     - source A register; the exported register for EXPORT
   * - 45:38
     - a_swizzle
     - source A swizzle, two bits for each component
   * - 37
     - a_negate
     - negate source A
   * - 36
     - a_absolute
     - absolute value of source A
   * - 35
     - b_uniform
     - source B is uniform entry ``b_index``; else register ``b_index[6:0]``
   * - 34:27
     - b_index
     - source B register or uniform entry
   * - 26:19
     - b_swizzle
     - source B swizzle
   * - 18
     - b_negate
     - negate source B
   * - 17
     - b_absolute
     - absolute value of source B
   * - 16:8
     - reserved
     - ignored
   * - 7:0
     - tag
     - copied to ``ex_tag`` by EXPORT; ignored by the other opcodes

Component ``k`` of a swizzled source is source component
``swizzle[2*k+1:2*k]``, so ``8'hE4`` is the identity (xyzw) and ``8'h00``
broadcasts x. For EXPORT, only ``a_reg`` and ``tag`` are used, and
``b_index[7]`` is ignored for a register source.

Lane arithmetic
---------------

Each lane computes one FP32 result from its sources A and B. ``W`` below is
``ALIGN_WIDTH``.

Source modifiers
~~~~~~~~~~~~~~~~

The swizzle is applied first. The absolute value then clears bit 31 of each
component, and the negate then inverts bit 31. A source with both bits set is
``-|x|``. The modifiers act on NaN patterns as on any other.

Terms
~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Terms
   * - DP4
     - ``a.x*b.x``, ``a.y*b.y``, ``a.z*b.z``, ``a.w*b.w``
   * - DP3
     - ``a.x*b.x``, ``a.y*b.y``, ``a.z*b.z``
   * - DPH
     - ``a.x*b.x``, ``a.y*b.y``, ``a.z*b.z``, ``1.0*b.w``

A component that no term uses (the w components in DP3, ``a.w`` in DPH) has
no effect on the result, whatever its pattern. The fourth DPH term is formed
exactly as a product whose first factor is +1.0 (``32'h3F800000``).

Unpacking
~~~~~~~~~

A 32-bit pattern has sign ``s`` (bit 31), exponent ``e`` (bits 30:23) and
fraction ``f`` (bits 22:0).

.. list-table::
   :header-rows: 1

   * - Exponent and fraction
     - Class
   * - ``e = 0``
     - zero of sign ``s`` (a subnormal input is flushed; ``f`` is ignored)
   * - ``e = 255``, ``f = 0``
     - infinity of sign ``s``
   * - ``e = 255``, ``f != 0``
     - NaN
   * - otherwise
     - normal, significand ``m = 2^23 + f``, value ``(-1)^s * m * 2^(e-150)``

Special results
~~~~~~~~~~~~~~~

The rules below are applied in order, and the first that matches gives the
result.

1. Any factor of any term is a NaN: the result is ``32'h7FC00000``.
2. Any term multiplies an infinity by a zero: ``32'h7FC00000``.
3. Some terms are infinite (one factor is an infinity): each has the sign
   ``sa ^ sb``. If both signs occur, the result is ``32'h7FC00000``.
   Otherwise it is an infinity of that sign (``32'h7F800000`` or
   ``32'hFF800000``), whatever the finite terms.
4. Otherwise every term is finite, and the sum below gives the result.

Every NaN result is ``32'h7FC00000``. No other NaN pattern is produced.

Products
~~~~~~~~

A term with a zero factor is a zero term and takes no part in the sum, whatever
its sign. A nonzero term ``k`` has sign ``s_k = sa ^ sb``, an exact 48-bit
significand product ``P_k = ma * mb`` (``2^46 <= P_k < 2^48``) and an exponent
``E_k = ea + eb`` (2 to 508). The DPH term ``1.0*b.w`` has
``P_3 = 2^23 * mb`` and ``E_3 = 127 + eb``.

If every term is a zero term, the result is +0 (``32'h00000000``).

Alignment window
~~~~~~~~~~~~~~~~

``E_max`` is the largest ``E_k`` of the nonzero terms. Each nonzero term is
placed in a window of ``W`` bits whose top two bits hold the largest product:

``V_k = floor(P_k * 2^(W-48) / 2^(E_max - E_k))``

Bits that fall below the window are dropped (truncation of the magnitude), and
a term whose shift ``E_max - E_k`` is ``W`` or more contributes 0. The window
keeps ``W - 48`` bits below the least significant bit of the largest product,
42 bits at ``W = 90``.

Sum
~~~

``S = sum over the nonzero terms of (s_k ? -V_k : V_k)``, an exact integer with
``|S| < 2^(W+2)``. Its value stands for ``S * 2^(E_max - 252 - W)``.

If ``S = 0``, the result is +0, whatever the signs of the terms. This is the
only source of an exact zero sum, and a cancellation to zero is +0 as well.

Normalize and round
~~~~~~~~~~~~~~~~~~~

The result sign is the sign of ``S``, and ``M = |S|``. ``n`` is the number of
significant bits of ``M`` (its leading one is bit ``n - 1``).

- If ``n <= 24``: ``q = M * 2^(24-n)``, exact.
- If ``n > 24``: ``q = floor(M / 2^(n-24))`` and the remainder
  ``R = M mod 2^(n-24)`` is compared with ``H = 2^(n-25)``. ``q`` is
  incremented when ``R > H``, or when ``R = H`` and ``q`` is odd (round to
  nearest, ties to even). If the increment gives ``q = 2^24``, then
  ``q = 2^23`` and ``n`` is incremented.

The biased result exponent is ``e_r = n + E_max - W - 126``.

- ``e_r >= 255``: an infinity of the result sign.
- ``e_r <= 0``: a zero of the result sign (the result is flushed after
  rounding).
- Otherwise the result is ``{sign, e_r[7:0], q[22:0]}``.

For example, with ``W = 90``, DP4 of (1, 0, 0, 0) and (1, 0, 0, 0) has one
nonzero term with ``P = 2^46`` and ``E = 254``. Then ``V = 2^88``, ``n = 89``
and ``e_r = 127``, which gives ``32'h3F800000``.

Lane tile
---------

The tile has no stall input. Its pipeline advances in every cycle, and each
stage's registers are clocked through a ``valu_clock_gate`` enabled by the
stage's valid bit. All flow control is in the top.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - lane
     - core clock
   * - ``core_rst_n``
     - in
     - lane
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``
     - in
     - lane
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west, east
     - scan chains
   * - ``bc_in_valid``
     - in
     - west
     - an operation enters the input registers at the next edge
   * - ``bc_in_hold``
     - in
     - west
     - the operand hold register captures a bank at the next edge
   * - ``bc_in_opcode[1:0]``
     - in
     - west
     - 0 DP4, 1 DP3, 2 DPH
   * - ``bc_in_a_sel[1:0]``
     - in
     - west
     - source A: 0 bank 0, 1 bank 1, 2 hold register
   * - ``bc_in_b_sel[1:0]``
     - in
     - west
     - source B: 0 bank 0, 1 bank 1, 2 uniform operand
   * - ``bc_in_a_swizzle[7:0]``, ``bc_in_b_swizzle[7:0]``
     - in
     - west
     - swizzles
   * - ``bc_in_a_negate``, ``bc_in_a_absolute``, ``bc_in_b_negate``,
       ``bc_in_b_absolute``
     - in
     - west
     - source modifiers
   * - ``bc_in_uniform[127:0]``
     - in
     - west
     - uniform operand
   * - ``bc_out_*``
     - out
     - east
     - each ``bc_in_*`` port, passed through without a register
   * - ``rf_rdata[255:0]``
     - in
     - lane
     - register read data, bank ``b`` component ``c`` at ``[32*(4*b+c) +: 32]``
   * - ``res_data[31:0]``
     - out
     - lane
     - result

The lane edge faces the spine: south for ``u_lane0`` to ``u_lane3``, north
for the flipped ``u_lane4`` to ``u_lane7``. Each ``bc_out_*`` pin sits on the
east edge at the same offset as its ``bc_in_*`` pin on the west edge, and each
``scan_out`` pin at the offset of the ``scan_in`` pin of the same index.

Tile timing
~~~~~~~~~~~

When ``bc_in_valid`` is high in the cycle before edge ``E``, the input
registers capture source A (bank 0, bank 1 or the hold register, by
``bc_in_a_sel``), source B (bank 0, bank 1 or ``bc_in_uniform``, by
``bc_in_b_sel``) and the broadcast controls at ``E``. The result drives
``res_data`` from edge ``E+8`` and holds until the next result replaces it.
The latency is eight cycles for every operation and every input.

When ``bc_in_hold`` is high in the cycle before edge ``H``, the hold register
captures the four components of bank ``bc_in_a_sel[0]`` from ``rf_rdata`` at
``H``. The top raises ``bc_in_hold`` and ``bc_in_valid`` in different cycles.

The top never sends the code 3 on ``bc_in_a_sel``, ``bc_in_b_sel`` or
``bc_in_opcode``. The tile takes it as the hold register, the uniform operand
and DP4.

A reset clears every valid bit of the tile at the next edge. Data registers
have no reset, and ``res_data`` after a reset is unspecified until the first
result.

Timing budgets
--------------

At the slow corner an RVT scan flop leaves about 740 ps for logic and wire
inside one level: 937.5 ps, less 28 ps of uncertainty, 97 ps of clock to
output and 32 ps of setup, less 5% for on-chip variation. The top's clock tree
is balanced at the registers of both levels, so a path between the top and a
tile is timed from and to registers at the same mean arrival, and keeps about
600 ps once 100 ps of skew are counted.

Every tile port delay below counts from that mean arrival. The figures for the
register SRAMs rest on the typical-only SRAM view scaled to the slow corner
(see Clocking), and are estimates.

.. list-table::
   :header-rows: 1

   * - Tile port
     - Input or output delay (max)
     - Derivation
   * - ``rf_rdata``
     - 480 ps in
     - SRAM clock to output, about 320 ps at SS, and up to three tile columns
       of spine wire, about 150 ps. This leaves out the 10% of variation on
       the SRAM (348 ps in all) and the SRAM's clock arrival after the mean
       (section *1,200 MHz grade*). Flat timing of release 1.1 meets these
       paths with 77 ps to spare.
   * - ``bc_in_*``
     - 520 ps in
     - launch register in the west strip (100 ps), 30 ps to the first tile,
       and three feed-throughs of 130 ps to the fourth tile
   * - ``bc_out_*``
     - 260 ps out
     - leaves 130 ps for one feed-through, less uncertainty, after a 520 ps
       input
   * - ``res_data``
     - 600 ps out
     - wire to the farthest SRAM pair, about 250 um, the write-data mux and
       the SRAM's setup
   * - ``core_rst_n``
     - 400 ps in
     - last stage of the reset pipeline in the spine beside the tile
   * - ``scan_en``
     - 400 ps in
     - timed in the ``shift`` mode only; held at 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - 1,000 ps in, 1,000 ps out
     - ``shift`` mode at 5 ns; the neighbor's chain end is one channel away
   * - ``scan_in``, ``scan_out``
     - 650 ps in, 250 ps out
     - ``func`` mode, where the paths exist but carry no function; the
       budget keeps them constrained without an exception, and leaves the
       lockup latch, which opens at the falling edge (469 ps), time to reach
       ``scan_out``

Every minimum delay is 0, so the tile holds its own inputs and outputs
against a neighbor with no wire delay.

Top pipeline
------------

Edges are rising edges of ``core_clk``. A request is accepted at edge ``A``
when its valid and ready were both high in the cycle before ``A``. Positions
in a slot table count edges ahead: in the cycle before edge ``t``, slot 0 is edge ``t`` and slot ``k`` is edge ``t+k``. Every condition below
is taken in the cycle before its edge, so an operation that issues, an export
that completes or an entry that leaves at that edge still counts, unless the
text says otherwise.

Intake and decode
~~~~~~~~~~~~~~~~~

Operations enter a two-entry operation intake, and register and uniform loads
enter a one-entry load buffer. An order queue of three entries records
whether each accepted request is an operation or a load, in acceptance order.
An operation and a load accepted at the same edge are ordered operation
first.

The decode register D holds the oldest operation that has not issued. The
oldest intake entry moves into D at an edge where D is empty or D's request
leaves it, provided every load accepted before that operation has dispatched
by that edge or dispatches at it. An operation accepted at ``A`` is in D from ``A+1`` at the
earliest and issues at ``I = A+2`` at the earliest.

``op_ready`` is high in the cycle after an edge at which the operation intake
holds at most one entry, and ``ld_ready`` in the cycle after an edge at which
the load buffer is empty. Both are registered, and both are forced low while
the core reset is asserted.

Issue of an arithmetic operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read set of a register source is the set of its components that the
swizzle selects for the terms that the opcode uses: components 0 to 2 of the
swizzle for DP3 and for source A of DPH, all four otherwise. A register
source reads one SRAM of its bank for each component in its read set, at the
row ``reg[6:1]``.

The two sources are in *bank conflict* when both are registers in the same
bank, at different rows, and their read sets share a component. An operation
without a bank conflict reads its register sources at ``I+1``, its uniform
source at ``I``, enters the tiles at ``I+2`` and writes its result at
``I+11``. An operation with a bank conflict reads source A at ``I+1`` and
source B at ``I+2``, enters the tiles at ``I+3`` with source A from the hold
registers, and writes at ``I+12``. When both sources name the same register,
one read serves both.

The operation in D issues at edge ``I`` when, in the cycle before ``I``:

1. No write to a component or uniform entry that it reads is booked at its
   read edge or later, and the active load has no unbooked write to one.
2. No write to its destination component is booked after ``I``, and the
   active load has no unbooked write to it.
3. The active export has no unbooked read of its destination component.
4. Each SRAM that it reads is free (no read or write booked) at its read
   edge, the uniform SRAM has no write at ``I`` if source B is uniform, and
   the destination SRAM is free at the write edge.
5. No operation with a bank conflict issued at ``I-1``. The tiles take one
   operation at each edge, so the edge after a conflicting operation carries
   no issue.
6. No load or export has been active for eight cycles or more with bookings
   left to make.

At issue, the reads and the write are booked in the slot tables of the SRAMs
concerned, and the write edge never moves. A dependent operation that follows
its producer without a gap reads at ``A+14``, where ``A`` is the producer's
acceptance: the producer writes at ``A+13``.

Register and uniform loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

A load *dispatches* (becomes the active load) at an edge at which it is the
oldest request that has not issued or dispatched, D is empty, no write to any
of its components (or to its uniform entry) is booked after that edge, and
the active export
has no unbooked read of any of its components. There is one active load at a
time. A register load with ``ld_mask = 0`` dispatches and completes at once.

In each cycle after dispatch, the active load books a write at slot 1 for
every component that it still has to write whose SRAM is free at slot 1 and
is not read at slot 1 by an operation that issues at the coming edge. From
the eighth cycle as the active load on, it no longer gives way to that
operation, and rule 6 holds it. A uniform load books the uniform SRAM at slot 1 in the first
cycle after its dispatch. A load accepted at ``L`` with nothing in its way
dispatches at ``L+1`` and writes at ``L+3``. The load buffer is empty from the edge at which the
last write of the load is made.

A register load into register ``r`` writes component ``c`` (mask bit ``c``)
with bits ``[128*i + 32*c +: 32]`` of ``ld_data`` for lane ``i``. A uniform
load (``ld_uniform`` high) writes uniform entry ``ld_index`` with
``ld_data[127:0]`` and ignores ``ld_mask``. A register load ignores
``ld_index[7]``.

Exports
~~~~~~~

An EXPORT in D dispatches (becomes the active export) at an edge at which no
other export is active and one of the two export buffer entries is free. Its
entry is assigned at dispatch.

In each cycle after dispatch, the active export books a read at slot 1 for
every component of its register that it has not read, when no write to that
component is booked at slot 1 or later, the active load has no unbooked write
to it, the SRAM is free at slot 1 after the active load's bookings of the same
cycle, and the SRAM is not read at slot 1 by an operation that issues at the
coming edge. From the eighth cycle as the active export on, it no longer gives
way to that operation, and rule 6 holds it. A
component read at edge ``t`` is captured into the export entry at ``t+1``. The
export is complete, and stops being active, at the edge at which its last
component is captured.

The export buffer sends its entries in dispatch order. ``ex_valid`` is high in
the cycle after an edge at which the oldest entry is complete, and an entry
leaves at an edge where ``ex_valid`` and ``ex_ready`` are both high. An EXPORT
accepted at ``A`` with nothing in its way dispatches at ``A+2``, reads at
``A+4``, is captured at ``A+5`` and shows ``ex_valid`` in the cycle after
``A+5``.

Counters
~~~~~~~~

Six 32-bit counters run while ``MODE.COUNT_EN`` is set, and wrap. From
release 1.1 on, a seventh, ``EX_HOLD``, counts the cycles in which the export
consumer holds the block. Each counter is cleared by a write of 1 to
``CLEAR``, and read through the interface guide's register map.

.. list-table::
   :header-rows: 1

   * - Counter
     - Adds one for each
   * - ``OPS``
     - operation accepted on the operation port (EXPORT included)
   * - ``LOADS``
     - load accepted on the load port
   * - ``EXPORTS``
     - transfer on the export port
   * - ``CYCLES``
     - ``core_clk`` cycle
   * - ``SB_HOLD``
     - cycle in which D holds an arithmetic operation that rules 1 to 3 keep
       from issuing
   * - ``BANK_HOLD``
     - cycle in which D holds an arithmetic operation that meets rules 1 to 3
       and that rules 4 to 6 keep from issuing
   * - ``EX_HOLD`` (from release 1.1)
     - ``core_clk`` cycle in which ``ex_valid`` is high and ``ex_ready`` is
       low

Latency and rate
~~~~~~~~~~~~~~~~

A tile returns its result eight cycles after it takes its operands, and the
top writes it one cycle later, which is within the bound of 12 cycles from
tile pin to tile pin.

A dependent operation reads its producer's result at ``A+14`` when the
producer issues at once and the reader's SRAMs are free at that edge, which
is within the bound of 20 cycles.

When earlier operations write the SRAM that a reader needs, the reader waits
for a free edge. Those writes were booked by operations that issued before
the reader reached D, so they end within 12 edges of the edge at which the
reader entered D. With no active load or export, an operation therefore
issues at most 13 edges after it enters D, and reads at most 14 edges after
it. For example, a producer accepted at ``A`` writes ``r3.x`` (bank 1) at
``A+13``, seven independent operations accepted at ``A+1`` to ``A+7`` write
``u_rf_b1_x`` at ``A+14`` to ``A+20``, and a reader of ``r3.x`` accepted at
``A+8`` reads at ``A+21``, 13 edges after its acceptance.

A stream of DP4 operations that each read one register of one bank and one
uniform entry, and write into the other bank, issues one operation at each
edge: the peak rate of one operation per cycle. A vertex transform of four
DP4 operations takes four cycles.

Resets
------

Each clock domain has an active-low reset port, ``core_rst_n`` for
``core_clk`` and ``fab_rst_n`` for ``fab_clk``. Each is asserted
asynchronously and released through a ``valu_reset_sync`` of two stages in
its own domain. Behind the synchronizer every reset is synchronous, because no
ASAP7 scan flop has an asynchronous reset. Datapath registers have no reset,
and their valid bits have one. The SRAM contents are never reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 24 cycles of ``core_clk`` and 6 of ``fab_clk`` (22.5 ns)
     - the intake, D, the slot tables, the active load and export, the load
       and export buffers, every operation in flight (its write is dropped unless it is due at
       the first ``core_clk`` edge of the reset),
       ``MODE`` and the counters, the core side of the register crossing, and
       through a two-stage pipeline the tiles' valid bits
   * - ``fab_rst_n``
     - 4 cycles of ``fab_clk``
     - the AHB-Lite slave and the fabric side of the register crossing

The core reset is long enough for its synchronizer and the tile pipeline,
and for the register crossing: ``STATUS.CORE_RESET`` needs up to three
``fab_clk`` edges to be seen, the slave one more to drop a waiting request,
and the core side two ``core_clk`` edges to see it fall. A register or uniform write due at the first
``core_clk`` edge of the reset, from an operation or a load, is made, and
every later write is dropped, so a load in flight can leave some components
written and the others unchanged. The register file and uniform buffer keep every other
value.

While the core reset is asserted, ``op_ready``, ``ld_ready`` and ``ex_valid``
are low. The registered signals are also gated by the synchronizer's output,
which falls at once with the port, so no transfer is taken at the first edge
of a reset. The synchronizer releases at the second
``core_clk`` edge after the port rises, and ``op_ready`` and ``ld_ready``
are high from that edge.

``fab_rst_n`` is the bus reset that the AHB-Lite master shares, and its
release is synchronous to ``fab_clk``, as AMBA requires. The master drives
IDLE transfers while it is asserted, and ``ahb_hreadyout`` is high. The
address-phase register of the slave has no reset and takes a new address phase
at every edge where ``ahb_hready`` is high. An address phase taken in the
first cycles after the release, while the slave's synchronized reset is still
asserted, is held, and its data phase gets wait states until the slave leaves
reset. The slave then completes it as usual, so an access in the first cycle
after the release is carried out. The synchronizer releases the slave at the
second ``fab_clk`` edge after the port rises, and the slave decides in the
next cycle, so a fabric register access whose address phase ends at the
first edge after the release gets exactly two wait states.

AHB-Lite registers
------------------

The slave runs on ``fab_clk``. The register map and the responses are in the
interface guide (*Jadraque-VALU interface*, section Registers).

An access to a core register sends a request to the core domain with its
address and write data held stable, and the data phase gets wait states until
the acknowledge returns. The crossing is a four-phase handshake through
two-stage ``valu_sync`` synchronizers in each direction, and the slave starts
no new request until the acknowledge of the previous one has fallen. The fabric
side ends an access with ERROR when it sees ``STATUS.CORE_RESET`` at the start
of the access or during its wait states, and then drops the request. A core
reset of the minimum length lasts until that request has fallen at the core
side, so a core register access that meets a core reset is never carried
out.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``core_clk``
     - 0.9375 ns
     - 5.0 ns
     - 28 ps, 8 ps
   * - ``fab_clk``
     - ``fab_clk``
     - 3.75 ns
     - 5.0 ns
     - 110 ps, 8 ps

The two clocks are asynchronous. The tile has only ``core_clk``. In the
``func`` mode ``scan_en`` is held at 0 by case analysis. In the ``shift`` mode
both clock ports run at 200 MHz, and ``scan_en`` is an input with a delay, so
its paths to the scan flops and clock gates are timed.

The top's tree is balanced at the registers of both levels. Each tile's own
insertion delay, from its timing model, is counted at its clock pin, so the
tile clock pins are reached earlier than the top's registers by that delay.
Skew is at most 100 ps across the registers of both levels.

The insertion delay target of 595 ps is the mean ``core_clk`` arrival, from
the block's ``core_clk`` pin, at the top's own registers (the tiles'
registers and the SRAM clock pins left out), with propagated clocks on the
extracted wires at SS. It may lie within 50 ps of 595 ps, half the skew
limit. This mean is the reference that the port budgets count from, since
every port register is a top register, and the block's timing model gives
it to the parent, whose tree is balanced against it. The mean over all
registers is not used, because four fifths of them are tile registers that
never meet a port, and the latest single leaves (the SRAM clock pins) are
held by the skew limit. At FF the same mean is
reported, not judged. ``make flat-timing`` reports the mean, minimum and
maximum over the registers of both levels at SS and at FF.

The SRAM views are typical only. The constraints scale their arcs and checks
at each corner by the kit's own ratio for standard cells, 1.45 at SS and 0.75
at FF, and give their delays 10% of on-chip variation, where the standard
cells get 5%. The checks take no variation, as for the standard cells. Every
figure that rests on them is an estimate.

Port delays count from the mean clock arrival at the block's registers.
Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs carry 4 fF. The
operation port has 375 ps in and out, the load and export ports 470 ps, and
the AHB-Lite port 1.69 ns. Every output comes from a register at its edge,
apart from the reset gating of ``op_ready``, ``ld_ready``, ``ex_valid``,
``ahb_hreadyout`` and ``ahb_hresp``.

Scan
----

Every flop but those of the reset synchronizers is a scan flop. Each tile has
four chains, and in each row the chains run tile to tile, west to east,
through facing pins on one track. A lockup latch ends every tile chain. The
top's ``core_clk`` flops form chains of about the same length, and the
``fab_clk`` flops form one chain of their own, so no chain changes clock.
Chains enter on the west edge (``scan_in``) and leave on the east edge
(``scan_out``). The block has 12 chains: chains 0 to 3 run through the upper
row, 4 to 7 through the lower row, 8 to 10 through the top's ``core_clk``
flops and 11 through its ``fab_clk`` flops.

1,200 MHz grade
---------------

The 1,200 MHz grade is the block of release 1.1 laid out again for a faster
``core_clk``. Its function, outline, pins, layers, cell ceilings and static
drop shares are those of the base grade, and it is reached by implementation
alone. ``core_clk`` runs at 1,200 MHz, which the constraints give as 833 ps
(the period rounded down to the picosecond), and the budgets of the core
ports shrink with it. ``fab_clk``, the uncertainties, the shift mode and the
AHB-Lite budget stay as in Clocking. You build the grade with
``make g1200-TARGET`` for any tile or top target.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,066.67 MHz
     - 1,200 MHz
   * - operation port, in and out
     - 375 ps
     - 334 ps
   * - register-load and export ports, in and out
     - 470 ps
     - 418 ps
   * - power at TT on the workload
     - reported
     - at most 129 mW

Timing budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner an RVT scan flop leaves about 640 ps for logic and wire
inside one level: 833 ps, less 28 ps of uncertainty, 97 ps of clock to output
and 32 ps of setup, less 5% for on-chip variation. A path between the top and
a tile keeps about 540 ps once 100 ps of skew are counted.

The tile port delays below count from the mean clock arrival at the top's
registers, as at 937.5 ps. They were measured flat across both levels of the
grade's first layout at SS with 5% OCV, on the router's extraction, which
reads 7 to 11% more wire capacitance than sign-off's, so the wire terms lean
to the slow side. The SRAM's typical view gives 218 ps from clock to output
and 50 ps of setup and of hold. The constraints scale every SRAM arc and check
by the kit's corner ratio (1.45 at SS, 0.75 at FF), and give the SRAM's
delays 10% of on-chip variation where the standard cells get 5%. As for the
standard cells, the checks take no variation. At SS that gives 348 ps from
clock to output (218 ps times 1.45 and 1.10) and 72.5 ps of setup, and at FF
37.5 ps of hold. Rows that rest on these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Tile port
     - Delay (max)
     - Derivation
   * - ``rf_rdata``
     - 540 ps in (estimate)
     - The SRAM clock pins are reached 8 ps (x pair) to 33 ps (w pair)
       after the mean arrival, clock to output is 348 ps, and the spine
       wire and its buffers take up to 151 ps. From ``u_rf_b0_w`` to
       ``u_lane5`` this was measured at 534 ps.
   * - ``bc_in_*``
     - 475 ps in
     - the launch register's clock to output (101 ps), a first hop of at
       most 131 ps, and three feed-throughs of the 80 ps budget with 1 ps
       for each channel
   * - ``bc_out_*``
     - 250 ps out
     - 833 ps, less 28 ps of uncertainty, the 475 ps input and 80 ps for
       one feed-through
   * - ``res_data``
     - 540 ps out (estimate)
     - For each SRAM pair, the wire and the write-data mux from the
       farthest tile, 72.5 ps of setup, less that pair's clock arrival
       after the mean, and the largest over the pairs. The w pair needs
       539.2 ps (``u_lane0`` to ``u_rf_b1_w``, 496.8 ps of wire and mux,
       30.1 ps of clock), and the x pair 532.6 ps (468.5 ps, 8.4 ps).
   * - ``core_rst_n``
     - 300 ps in
     - last stage of the reset pipeline to the farthest tile, measured at
       295 ps
   * - ``scan_in``, ``scan_out``
     - 560 ps in, 250 ps out
     - ``func`` mode. The lockup latch opens at the falling edge (416.5 ps)
       and drives ``scan_out`` by 534 ps, which reaches the next tile's
       ``scan_in`` 1 ps later. The output budget is 833 ps less 28 ps and
       the input budget, plus 5 ps for the channel, rounded up.
   * - ``scan_en``
     - 1,400 ps in
     - ``shift`` mode only. The block's ``scan_en`` input has 1 ns and its
       tree reaches the tiles by 1,383 ps.
   * - ``scan_in``, ``scan_out``
     - 2,700 ps in, 2,300 ps out
     - ``shift`` mode at 5 ns. The lockup latch opens at 2.5 ns and drives
       ``scan_out`` by 2,618 ps. The output budget is 5 ns less 28 ps and
       the input budget, plus the channel, rounded up.

Minimum delays follow hold at FF. ``res_data`` has a minimum output delay
of -65 ps, since each SRAM needs 37.5 ps of hold and its clock is reached up
to 25 ps after the mean. The inputs driven by the top's registers
(``bc_in``, ``core_rst_n`` and ``scan_in``) have a minimum input delay of
-10 ps, because the earliest top register is reached 8.3 ps before the mean
at FF. ``rf_rdata`` has a minimum input delay of 100 ps. The SRAM's clock
is reached no sooner than 10 ps before the mean at FF, and its clock to
output is 163 ps there, less 10% of variation, so read data can't change
before 137 ps. With a minimum of 0 the tile's layout had put hold buffers
on the read paths, which then missed setup at the top. Flat timing at FF
checks every one of these paths.

The broadcast can't keep the split of 520 ps in and 260 ps out that it had
at 937.5 ps. With the uncertainty those two take 808 ps of the 833 ps, which
leaves 25 ps for a feed-through that measures 74 ps in the grade tile alone.
The budget is therefore a chain. A tile closed to a feed-through budget ``F``
may take ``F`` in every position, so the fourth tile's input must cover the
launch, the first hop and three feed-throughs of ``F`` with their channels,
and the output is what the cycle leaves after the input and one
feed-through. With ``F`` at 80 ps and the 475 ps input that the grade tile
takes on its deepest input path (330 ps from ``bc_in_a_sel`` to the operand
register), the first hop may take at most 131 ps on either row.

Each launch register drives the first tile of both rows, 127 um apart. In
the grade's earlier layouts the registers stood beside one row and the hop to
the other took 153 to 238 ps through small inverters, so ``bc_in`` reached
the fourth tiles up to 64 ps after 475 ps (flat timing on the router's
extraction). The grade's placement therefore
moves the launch registers between their two first tiles before repair,
spread over a grid of 12 columns and 13 rows west of the midpoint so that
their current is not drawn from one spot of the grid, and its layout
constraints bound each register's clock pin to those tiles' pins at 232 ps,
the launch and the first hop of the chain. In the grade's layout ``bc_in``
reaches the first tiles 260 to 286 ps after the mean and the fourth tiles by
472 ps (flat timing on sign-off's extraction).

A feed-through is timed from pin to pin. Both of its budgets count from the
same reference register, and the router takes that register's clock late on
one side of the path and early on the other, which would take 30 to 40 ps
from every feed-through. The tile's layout constraints therefore count
``bc_out``'s budget from the arrival that starts ``bc_in``'s, as sign-off
does.

The 480 ps that ``rf_rdata`` had at 937.5 ps rested on 320 ps of SRAM clock
to output, which is the typical figure scaled by 1.45 without the 10% that the
constraints add, and it left out the SRAM clock arrival after the mean. Both
are counted here. With 348 ps and an SRAM clock 33 ps after the mean, the
same derivation gives about 530 ps at 937.5 ps.

Resets and crossings at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum core reset stays 22.5 ns, which the six ``fab_clk`` cycles set.
At 833 ps that is 28 cycles of ``core_clk``, since 24 cycles now last only
20.0 ns. The testbench holds the core reset for the longer of its core and
fabric counts, 22.5 ns at either grade, and runs at the base grade's
periods.

The register crossing keeps its bound of one ``core_clk`` period, now
833 ps, in both directions and with the clock latencies left out, as in
Clocking. The held address and data therefore settle within 833 ps, and the
request needs at least two ``core_clk`` edges through its synchronizer
(1,666 ps) before it enables their capture.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and layout read the cell libraries that the make variable
``VT_LIST`` names, RVT and LVT for both levels of both grades. Synthesis maps
onto both at once, and repair sizes, buffers and swaps cells within them, so
the grade's layouts contain no SLVT.

.. list-table::
   :header-rows: 1

   * - Cells
     - Thresholds
     - Reason
   * - clock buffers
     - RVT
     - The tree is balanced at the registers of both levels, and a mix of
       thresholds in it would move the leaves apart between SS and FF.
   * - clock gates and flops
     - RVT or LVT
     - An LVT flop saves 10 to 30 ps of clock to output at SS.
   * - data cells
     - RVT or LVT, SLVT as below
     - These are the only cells that may take SLVT.

Synthesis and every repair use RVT and LVT cells alone, and repair picks
between the two by the slack that each change gains for its area, with no
fixed order. SLVT comes last. It may enter only
in a last setup repair of a level that still misses setup at SS, which swaps
data cells in place for their SLVT twins, one path at a time, and stops
before the level's SLVT cells reach 25% of its cells. SLVT is never named in
``VT_LIST``, since synthesis would then map onto it from the start. The
grade's layouts have needed no such step.

SLVT cells must be at most 25% of the cells at each level. The block's share
is the mean of the two levels' shares, weighted by their cell counts (eight
tiles and the top), so it stays under 25% whenever both levels do. The target
checks (``make targets``) count the SLVT cells of each level's latest layout.
In release 1.3 the grade's tile has 5,705 LVT cells of 15,305, and its top
12,773 LVT cells of 32,475, with no SLVT at either level.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The power of the grade is estimated from release 1.1's 109.2 mW at TT on the
workload, of which 26 mW are the SRAM estimates and 68.3 mW the tiles. The
tiles are scaled by the grade tile's own 9.58 mW against the base tile's
8.31 mW, which counts both the clock and the larger cells. The SRAMs are
scaled with the clock. The top's logic and tree are scaled with the clock and
with the top's logic cells (31,136 against 30,032). Every figure in this
section is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - 1,066.67 MHz
     - 1,200 MHz
   * - eight tiles
     - 68.3 mW
     - 78.7 mW
   * - nine SRAMs (estimates)
     - 26.0 mW
     - 29.3 mW
   * - top logic and clock tree
     - 14.9 mW
     - 17.4 mW
   * - block
     - 109.2 mW
     - 125.4 mW, against at most 129 mW

With the SRAM estimates kept at 3 mW and 2 mW, the block comes to 122.1 mW.
The grade's sign-off measured 124.74 mW on its closed layouts, and
126.83 mW on the layouts of release 1.3 with their spare cells.

Static drop grows with the current, and so with the power at the same
supply. The tile's drop is scaled by its own power (9.58 mW against
8.31 mW), and the top's by the block's (125.4 mW against 109.2 mW), because
the top's grid carries the current of every tile and SRAM.

.. list-table::
   :header-rows: 1

   * - Drop
     - Share of the limit
     - 1,066.67 MHz
     - 1,200 MHz
   * - inside the tile
     - 0.5% of the supply
     - 0.21%
     - 0.24%
   * - top, VDD and VSS
     - 1.5% of the supply
     - 1.11% and 1.19%
     - 1.27% and 1.37%

The two levels together take at most 1.61% of the 2% for each rail.

Hand-off set
~~~~~~~~~~~~

You build the grade's hand-off set with ``make g1200-handoff``, which writes
it to ``build/valu_1200/handoff`` from the grade's routed top, its tile views
and its own constraints. It holds the files of release 1.1's set and the
lists of the spare cells of both levels (``valu_spares.lst`` and
``valu_lane_spares.lst``), and its manifest names it release 1.3, the
1,200 MHz grade with spare cells. ``make
g1200-handoff-check`` runs the checks of the base grade's set on it, and one
more that compares the grade's abstract with release 1.1's, as ``make
eco1-handoff`` writes it. The outline must be the same, and so must every
pin, the supply pins included, in name, direction, use, layer and
rectangles, so that the GPU top can take either grade without moving a wire.
``make g1200-handoff-check-dropin`` runs that comparison alone. From
release 1.4 the grade ships ECO 2's layout: ``make g1200-eco2-handoff``
writes its set to ``build/valu_1200_eco2/handoff`` with the manifest naming
release 1.4, and ``make g1200-eco2-handoff-check`` runs the same checks.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels of the grade carry spare cells, so that a logic
fix found after release can be made in metal alone. The spares are grouped
in small clusters, each with one tie cell that holds every spare input, and
the clusters are spread over each level's rows so that every cell of the
level has a cluster within reach. The 1,066.67 MHz grade has no spares.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Tile
     - Top
     - Reason
   * - inverters
     - 2 ``INVx2``
     - 2 ``INVx2``
     - the commonest fix, a polarity change or half of a buffer
   * - buffer
     - 1 ``BUFx2``
     - none
     - a new branch of a net; at the top two inverters serve
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - ``NAND2x1``, ``NOR2x1``
     - a new enable or qualifier on a control path
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - none
     - the tile's cones use them often (438 and 215 cells)
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - ``OAI22x1``
     - the tile's AO21 and OA21 cones, the top's OAI22 cells
   * - multiplexer
     - ``AO22x1``
     - ``AO22x1``
     - the kit has no two-input mux cell, and synthesis maps the levels'
       muxes to AO22, AO32 and OAI22, with an inverter for the select
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - none
     - the tile's arithmetic (1,096 XOR2 and 543 XNOR2 cells)
   * - flop
     - 1 ``SDFHx1``
     - 1 ``SDFHx1``
     - the scan flop that both levels use most for control and counters
   * - tie
     - 1 ``TIELOx1``
     - 1 ``TIELOx1``
     - holds every gate input and the flop's data input

Every spare is RVT, and no size is on the don't-use list. A spare that a fix
finds too slow could be swapped for its LVT twin of the same footprint, but
that takes new base layers, so a metal-only fix plans with RVT.

The tile has 15 clusters, 210 cells, and its 195 spares are 1.5% of its
13,232 synthesized cells. The count follows that share, since the tile is
dense logic whose fixes are as likely anywhere in it, and its grid then
leaves every cell well inside the reach. The top has 114 clusters, 912
cells, and its 798 spares are 2.5% of its other 31,563 logic cells after
layout. At the top the reach sets the count, because its cells spread over
34,483 um2 of rows around the SRAMs and the tiles.

Spare flops
^^^^^^^^^^^

A spare flop is a scan flop whose data input is tied low. Its clock pin is
joined to the clock port before the tree is built, ``core_clk`` at the tile,
and at the top the clock of the register nearest the cluster, which gives
three clusters in the west strip ``fab_clk``. The tree then balances the
spare flops with every other register. The scan enable is joined to
``scan_en`` when the flop is created, and the chain stitcher, which runs
after the spares are placed, takes the spare flops into the chains by place
like any other scan flop. They shift and are tested with the rest, and the
floorplan check's scan rules hold unchanged. A fix rewires only the data
input and the output.

Placement
^^^^^^^^^

The spares are placed right after global placement and before the chains
are stitched. At the top the grade's own placement steps, which move the
broadcast launch registers, run first, so that the spares serve the
registers where they will stand. Cluster centres lie on a grid whose rows
are offset by half a column, with columns twice the grid's reach apart and
rows one reach apart. That covers the core without a gap where every point
is kept. The tile's grid reach is 12 um and the top's 16 um.

Legalization moves cells and repair adds buffers after this step, so the
spares aim at 2 um inside the reach, and they serve every 4 um bin of the
rows that holds a cell or a port and every bin next to one. A grid point
with no cell within that distance gets no cluster, and one without room may
move by half of what the distance leaves over the grid's reach. A bin still
out of reach then gets a cluster of its own at the nearest room, recorded
as a fill cluster. At the top many grid points fall on an SRAM or a tile, so
49 clusters stand on the grid, 57 were added so and 8 stand at the channel
mouths. Placement stops if any bin is then out of reach.

Clusters keep out of the band 5 um deep along each SRAM's pin edge, and out
of the pair channels, which are kept clear from 4 um inside each SRAM of
the pair to 10 um past each end. One cluster stands on each channel's centre
line just past that band at both ends, and serves the cells inside the
channel and its mouths.

The spares are placed at legal sites in the rows, at the row's orientation,
and fixed there, so that no later placement or legalization moves them. The
gates and tie cells are also kept from resizing and removal. The flops are
left free, since the clock tree builder refuses a kept flop, and the spare
check finds no flop moved or resized in the grade's layouts. The tile's
starting utilization stays the synthesized netlist's, 57.73%, and is 58.47%
with the spares. At the top the spares take 111.4 um2 of the rows.

Reach
^^^^^

A fix puts a spare between a driver and its load, which adds two wires, each
as long as the distance d from the logic to the cluster. Each wire loads the
cell that drives it and slows the edge that the next cell sees. The figures
take, at SS, the kit's RVT libraries, the platform's signal wire of 32.3 ohm
and 0.173 fF per um, an input slew of 20 ps and an original load of two
``INVx1`` pins and 4 um of wire. Drivers and loads are the weakest allowed
size of every cell kind that the level's routed netlist uses. The wire's own
delay is left out, since it is 6.3 ps at 40 um against 107.5 ps of load
delay on the first wire. ``flow/spare_reach.py`` computes the figures.

.. list-table::
   :header-rows: 1

   * - d
     - Both wires, tile
     - Both wires, top
   * - 10 um
     - 81.7 ps
     - 79.8 ps
   * - 20 um
     - 121.7 ps
     - 116.4 ps
   * - 40 um
     - 198.4 ps
     - 186.9 ps

The worst case is an ``AOI211x1`` driving the spare, and an ``FAx1`` input
(tile) or a ``CKINVDCx5p33`` input (top) as the load. The plan gives the two
wires 15% of the period, 125 ps at SS, which allows 20.8 um at the tile and
22.3 um at the top. A cluster's spares stand up to
2.1 um from its centre, so the reach from a cell to the nearest cluster
centre is 18 um at the tile and 20 um at the top. A fix through a spare at
that distance serves any path that keeps 125 ps of setup at SS besides the
spare's own delay.

The tile's full adders are weaker drivers than any other cell. For 125 ps a
net driven from ``FAx1`` SN needs its spare within 6.6 um, and one driven
from CON within 16.9 um. The tile's clusters stand within 14.6 um of every
cell, so a fix on a carry output is in reach, while a fix on a sum output
must either find a cluster within 6.6 um or pay the extra delay out of the
path's own margin. Port buffers are left out of the reach, because a fix at
a port is made on the logic behind its buffer.

The cells in a pair channel and its mouths have a reach of 40 um to a mouth
cluster, which costs up to 187 ps on the two wires. Their paths, from the
tiles' ``res_data`` through the write-data multiplexers to the SRAMs, keep
50.5 ps of setup at SS in flat timing of release 1.3 (``u_lane4`` to
``u_rf_b1_z``), less than the two wires cost at 5 um, so a fix on those
paths inside a channel can't be made in metal within the period. The mouth
clusters serve the channel's other paths, which have more margin.

Cost
^^^^

The spares' leakage at TT is 14.5 nW in a tile and 53.3 nW at the top,
0.17 uW for the block. Their clock pins add 234 sinks to the tree's
20,236, and those toggle every cycle. With its spares the tile's sign-off
measured 9.73 mW at TT, against 9.58 mW before, and the top's 126.83 mW
for the block, against 124.10 mW and the limit of 129 mW. The tie cells
carry no current and the spare gates' inputs never switch, so the static
drop moves only with the clock pins' current.

Check
^^^^^

``make g1200-spares-lane`` and ``make g1200-spares-valu`` check each
level's routed layout against the record that placement writes of every
spare (``reports/4_place_spares.rpt``). They fail where a spare is missing,
moved or resized, where a gate input is not on its cluster's tie cell or an
output has a load, where a tie cell is not a TIELO or drives anything but
its cluster's spares, where a spare flop's data input is not on its tie, its
clock comes off the tree or on the other edge, its scan enable off
``scan_en``, or it is off a chain, and where a cell lies beyond the reach.
They write the list of spares with their places, which the hand-off set
carries. ``make g1200-spares-check`` runs both on the layouts and on broken
copies, each of which must fail. After a metal-only ECO the checks also read
the ECO stage's list of the spares it used (``reports/eco_spares.rpt``):
each must be a gate of the record, used once, that drives the patch. Used
spares are left out of the tie and output checks and of the list of free
spares, and their clusters still count for the reach with the spares they
have left. ``make g1200-eco2-spares-check`` runs them on ECO 2's layout, with
one more broken copy that lists a free spare as used.

Floorplan
---------

The die is 367.632 x 231.12 um (1.59:1). A horizontal spine 127.416 um high
runs across the middle. Tiles ``u_lane0`` to ``u_lane3`` stand in a row above
it, west to east, at R0 with their lane edge facing south. Tiles ``u_lane4``
to ``u_lane7`` stand below it, flipped (MX), so their lane edge faces north.
Each lower tile sits under the upper tile of the same lane index minus four,
and one column of two tiles shares the SRAM pair below it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - tile
     - 66.528 x 51.84 um
     - the width makes the column pitch, tile and channel, 76.464 um; the
       height gave 58% starting utilization for the 13,100 cells of the
       first netlists; height a multiple of 2.16 um (eight rows of 0.27 um
       and 45 M4 tracks of 0.048 um), width a multiple of 0.432 um (sites of
       0.054 um and M5 tracks of 0.048 um)
   * - channel between tiles
     - 9.936 um (at most 10 um)
     - facing pins of neighbors joined across it on one M4 track
   * - SRAM pair
     - 76.9 x 46.8 um, east pair 81.6 x 46.8 um
     - two ``fakeram7_64x256`` (33.25 x 46.8 um) at MY and R0 with their
       pin edges facing across a channel of 10.4 um, 15.1 um in the east
       pair; the pairs stand 81.216 um apart, a little wider than the tile
       columns
   * - spine
     - 127.416 um
     - one SRAM height and rows of top logic above and below the pairs; the
       rest of the die's height at 1.6:1, which also gives the spine buses
       more M6 tracks
   * - west strip
     - 44.064 um
     - port registers of the operation, load and AHB-Lite interfaces, the
       issue logic, the uniform SRAM (16.72 x 84 um, pins facing east) and
       the broadcast launch registers
   * - east strip
     - 27.648 um, 10.8 um beside the east pair
     - export buffer and export port registers
   * - die
     - 367.632 x 231.12 um
     - 44.064 + 4 x 66.528 + 3 x 9.936 + 27.648 um wide, set by the SRAM
       pairs; two tile rows and the spine high, at 1.59:1

The outline is frozen at these figures, and the flow takes the tile's
outline and the die as stated sizes, so a netlist change can't move them.
The tile's floorplan stops on a netlist whose starting utilization falls
outside 57 to 59%, within one point of the 58% target. The top's floorplan
stops if the tile columns or the SRAM pairs need more width than the die
gives, or if the spine can't hold an SRAM and its halos.

The east pair's channel is 15.1 um wide, against 10.4 um in the other
pairs. Besides the pin escape of its two SRAMs (about 520 pins each on the
facing edges), it holds the export bank mux of the ``w`` component and is
crossed by the export data of the other three components on its way to the
east strip. At 10.4 um global routing left up to five tracks of vertical
overflow at the SRAMs' pin edges there. The wider channel takes the width
from the east strip, whose rows beside the pair are about a sixth full.

The four register SRAM pairs stand in the spine, one pair (banks 0 and 1 of
one component) under each tile column, x under the first column and w under
the fourth. The write-data muxes and the export bank mux sit in the channel
between the two SRAMs of a pair. The read bits leave each pair toward the
eight lanes, and no read bit crosses more than three columns. The broadcast
launch registers in the west strip drive the west edges of ``u_lane0`` and
``u_lane4``, and each broadcast row then crosses four tiles, about 300 um, in
one cycle.

Tiles route on M1 to M5. The top routes signals on M1 to M7, and every third
M7 track is kept free of wires over the whole die for the GPU's
texture-return buses. The long spine buses (read data, load data, export data
and results) run east and west on M6 over the spine and the tile rows, and
come down to the tiles' lane-edge pins on M5. At the middle of the spine about
2,300 wires cross: 1,024 read, 512 load, 512 export and 256 result bits.
Over the spine's height the power straps leave 1,789 of its 1,991 M6
tracks, so the top's M6 power straps are narrow pairs at a wide pitch, M4
and M2 in the spine's logic rows take the rest, and global routing must show
no overflow there before detailed routing starts.

Facing pins of neighboring tiles share one M4 track. The kit's M4 tracks lie
at ``0.012 + 0.048*k`` um. A tile whose height is a multiple of 2.16 um and
whose pins lie on its own M4 tracks lands its pins on the top's tracks at R0
when its origin is a multiple of 0.048 um. Flipped (MX), a pin at offset
``y`` lands at ``origin + height - y``, so the lower row's origin plus the
tile height must be 24 nm above a multiple of 48 nm.

Power
-----

The tile's grid is M1 and M2 rails with M5 straps, and its supply pins are
the M5 straps. The top's grid adds M6 straps across the tiles and the spine,
which join the tile straps and the SRAMs' M4 supply pins through M5, and M8
and M9 straps above, which carry the supply in from the GPU's grid. The
block's supply pins are its M9 straps, and the drop analysis feeds them at
points on a 50 um grid, as the GPU's grid would.

Static drop is at most 2% of the supply on each rail in total: 0.5% inside
the tile and 1.5% at the top. The register SRAMs are taken as 3 mW each and
the uniform SRAM as 2 mW, as estimates. SLVT cells are at most 25% of the
cells.

At the top, a tile's current enters its M5 supply pins, which are 0.12 um
wide and 3.9 ohm/um, and the top's drop analysis takes it at the middle of
those pins. The top's M6 straps therefore come in pairs (0.544 um, one of
each net, 0.544 um apart), and one pair crosses every tile at the middle of
its pins, so that each net's strap lies 0.54 um from it. The other pairs
follow at a pitch of 14.962 um, which divides the 179.54 um between the
middles of the two rows into 12 and keeps the pairs two pitches away 2 um
clear of the tiles' lane edges, where the lane-edge pins are reached on M5
and M6. Each tile is crossed by three pairs, and no point of a supply pin is
more than about 11.4 um from a strap of its net. With the kit's spacing beside a wide wire
each strap blocks 11 or 12 M6 tracks, 338 of the 3,611 over the die's height
and 202 of the 1,991 over the spine.

M7 straps are single tracks of the kept M7 grid, one of each net every 4.992
um. M8 and M9 are at the kit's largest width of 2 um. The M8 pairs (1 um
apart) stand at half the M6 pitch, and every other one overlaps the M6 pair
below it net by net, so the current passes from M8 to M6 through the via
stack of an M7 strap rather than along it. The M9 straps come in pairs every
6.25 um, so that each 50 um of the feed grid holds eight straps of each net,
and the feed points lie on them.


Functional ECO 1
----------------

Release 1.1 adds the ``EX_HOLD`` counter (section Counters) to the routed top
of release 1.0.1 as a functional ECO. The RTL and the testbench change through
patches, and the released RTL, scripts and layout stay as they are, so that
release 1.0.1 can still be rebuilt. The tile, the SRAMs, the pins, the outline
and the power grid do not change.

The patched RTL is synthesized with the released script, and the cones of the
registers whose next state differs from release 1.0.1 are copied into the
routed top. These are the new counter and its event register, the 32
``u_counters.response`` registers, and the slave registers that decode the
address and start a core request (``held_error``, ``hresp_q``, ``state``,
``request_write`` and ``request_index``). The gates of the old cones that then
drive nothing are removed. No
start cell moves, and the new flops are scan flops appended to a core chain,
which grows by 33 flops. They take their clock from the nearest leaf of the
core tree that clocks the same counters.

The ECO is bounded as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - cells added
     - at most 700
     - The copied cones hold 536 gates and 33 flops. The rest allows for the
       buffers that keep the new loads off start nets and for repair.
   * - cells moved
     - 0
     - A start cell that moves takes its wires with it, and the ECO would no
       longer be local.
   * - nets rerouted
     - at most 1,500
     - Each added cell drives a net of its own (about 600), and the start nets
       that gain or lose a pin (about 250) are routed again. The router also
       moves some neighbours to make room.

Functional ECO 2
----------------

Release 1.4 makes ``SB_HOLD`` and ``BANK_HOLD`` count as section Counters
states when D reads a uniform entry whose write a load has already booked
at the read edge: rule 1 holds that operation, so the cycle counts under
``SB_HOLD``. Releases 1.1 to 1.3 counted it under ``BANK_HOLD``, because
only rule 4 saw a booked uniform write. Issue and data do not change.

Both grades take the change as a functional ECO on their routed tops, and
from the same RTL patch, applied after ECO 1's. The scoreboard class of
the two counter events gains ``d_b_uniform & ub_write_q & (ub_row ==
d_b_index)``. Such a cycle is always held by rule 4 as well, so in gates it
moves from one event register to the other: with ``hit`` for the new term,
``events[3]`` takes ``old_sb | old_bank & hit`` and ``events[4]`` takes
``old_bank & !hit``, where ``old_sb`` and ``old_bank`` are the nets that
drove their data pins before. The change takes 29 gates (an 8-bit comparison of the registers'
inverted outputs, the booked term, and the two gates ahead of the event
registers), all of them cells that the 1,200 MHz grade's top clusters hold:
``INVx2``, ``NAND2x1``, ``NOR2x1``, ``OAI22x1`` and ``AO22x1``.

* The base grade adds them as new cells beside what they connect to, on
  release 1.1's routed top. No start cell moves or changes size.
* The 1,200 MHz grade makes the change in metal alone on release 1.3's
  routed top. Each gate takes a free spare of its function: an OAI22 with
  A2 and B2 left on the tie net serves as a NAND2, and a NOR2 with B left
  low as an inverter. The spares are chosen along the line from the source
  registers to the event registers, about 90 um apart, and then moved or
  swapped while that shortens the wires. No cell is added, moved or
  resized, and the used spares leave the list of free ones.

The ECO is bounded as follows in each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - cells added
     - at most 60 in the base grade, none in the 1,200 MHz grade
     - The patch has 29 gates; the rest allows for repair buffers. The
       faster grade uses its spares.
   * - cells moved
     - 0
     - A start cell that moves takes its wires with it.
   * - nets rerouted
     - at most 150
     - The patch drives 29 nets of its own, and 20 start nets and the
       clusters' tie nets gain or lose pins. The rest allows for the
       router's moves around them.
