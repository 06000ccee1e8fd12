Jadraque-VALU interface
=======================

This guide gives what you see at the ports and registers of Jadraque-VALU,
fully enough to verify the block from. The arithmetic, the operation format,
the data layout and the pipeline edges are in the specification
(*Jadraque-VALU specification*), which this guide does not repeat.

Ports
-----

Every port on the west edge but the export port, which is on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,066.67 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 266.67 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric (bus) reset, active low, released synchronously to ``fab_clk``
   * - ``op_valid``
     - in
     - 1
     - core
     - an operation is offered
   * - ``op_ready``
     - out
     - 1
     - core
     - the block takes an operation at the next edge if ``op_valid`` is high
   * - ``op_data``
     - in
     - 64
     - core
     - the operation
   * - ``ld_valid``
     - in
     - 1
     - core
     - a load is offered
   * - ``ld_ready``
     - out
     - 1
     - core
     - the block takes a load at the next edge if ``ld_valid`` is high
   * - ``ld_uniform``
     - in
     - 1
     - core
     - 1 for a uniform load, 0 for a register load
   * - ``ld_index``
     - in
     - 8
     - core
     - register (bits 6:0) or uniform entry
   * - ``ld_mask``
     - in
     - 4
     - core
     - components written by a register load (bit 0 x to bit 3 w)
   * - ``ld_data``
     - in
     - 1024
     - core
     - load data
   * - ``ex_valid``
     - out
     - 1
     - core
     - an export is offered
   * - ``ex_ready``
     - in
     - 1
     - core
     - the receiver takes the export at the next edge if ``ex_valid`` is high
   * - ``ex_tag``
     - out
     - 8
     - core
     - the EXPORT operation's tag
   * - ``ex_data``
     - out
     - 1024
     - core
     - the exported register, all lanes
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - in, out
     -
     - fabric
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[31:0]`` out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - scan chains (west in, east out); ``scan_out`` is 0 until the chains
       are stitched in the layout

Transfers
---------

A transfer takes place at a rising edge of its clock where valid and ready
(or, on AHB-Lite, ``ahb_hready``) were both high in the cycle before. The
operation, load and export ports follow the usual valid/ready rules: a sender
holds valid and its data until the transfer, and the block holds ``ex_valid``,
``ex_tag`` and ``ex_data`` unchanged until the export is taken. ``op_ready``
and ``ld_ready`` do not depend on ``op_valid`` or ``ld_valid`` in the same
cycle, and ``ex_valid`` does not depend on ``ex_ready``.

Every export carries the values that executing all accepted operations and
loads one at a time, in acceptance order, gives. Exports leave in the order of
their EXPORT operations. An SRAM row or uniform entry that no load or
operation has written since power-up reads as an unknown value.

Outcomes where requests meet
----------------------------

The rule of acceptance order above settles every case in which requests meet
on one register component, uniform entry or port. The table gives the
outcome of each such case.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an operation and a load accepted at the same edge
     - the operation is first
   * - an EXPORT and a load accepted at the same edge
     - the EXPORT is first, and sends the register without the load
   * - an operation or EXPORT reads a component with a write in flight
     - it waits and reads the new value
   * - an operation writes its own source (``DP4 r5.x, r5, u3``)
     - it reads the old value
   * - two operations write one component
     - the second waits until the first has written; the second value stays
   * - an operation, then a load of the register it reads
     - the operation reads the old value
   * - an EXPORT, then a load or an operation that writes the register
     - the export sends the old value
   * - an operation writes a component, then a load writes it
     - the load waits until the operation has written; the load's value stays
   * - two loads of one register or uniform entry
     - the second value stays
   * - a uniform load, then operations that read the entry
     - operations accepted before the load read the old entry, and those
       after it the new entry
   * - two reads of one component or entry (operations or EXPORTs)
     - the order is free; both see the same value
   * - the export port held by ``ex_ready`` low
     - the offered export stays unchanged; up to two exports wait in the
       buffer, then a further EXPORT waits in D and holds the operations
       behind it; no export is lost or sent twice
   * - an AHB-Lite access to a core register while ``STATUS.CORE_RESET`` is
       set, or when the core reset is seen during its wait states
     - ERROR response; a write has no effect
   * - a write to ``CLEAR`` and a counter increment at the same edge
     - the counter reads 0

Reset as seen at the ports
--------------------------

While ``core_rst_n`` is low, ``op_ready``, ``ld_ready`` and ``ex_valid`` are
low from the moment it falls, and no transfer is taken on those ports. After
the core reset ends, operations accepted before it are gone: their writes are
dropped, except one due at the first ``core_clk`` edge of the reset, which
is made, and their exports are not sent. Register file and uniform buffer
values written before the reset stay, except for writes still in flight. A
load in flight leaves some of its components written and the others
unchanged. ``MODE`` and the counters are 0. ``op_ready`` and ``ld_ready`` rise
within three ``core_clk`` cycles of the release.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY. An access in the first cycle after the release is carried out, with
wait states until the slave has left reset. The core domain is not affected by
a fabric reset alone, and the fabric domain is not affected by a core reset
alone, apart from ``STATUS.CORE_RESET`` and the ERROR responses above. A core
register write whose access a fabric reset cuts off may or may not be carried
out.

The minimum reset lengths are in the specification (section Resets).

Registers
---------

The AHB-Lite slave runs on ``fab_clk``. It accepts word accesses (``ahb_hsize = 2``,
``ahb_haddr[1:0] = 0``) to the registers below and answers every other access
with a two-cycle ERROR response. ``ahb_haddr[11:0]`` is decoded in full.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read
     - fabric
     - 0x56414C55
     - block identifier
   * - 0x004
     - ``STATUS``
     - read
     - fabric
     - see contents
     - bit 0 ``CORE_RESET``: the core reset, synchronized to ``fab_clk``
       (two edges late); other bits 0
   * - 0x010
     - ``MODE``
     - read, write
     - core
     - 0
     - bit 0 ``COUNT_EN``: the counters run; other bits read 0
   * - 0x014
     - ``CLEAR``
     - write
     - core
     -
     - writing 1 to bit 0 clears the counters (six, and seven from release
       1.1)
   * - 0x020
     - ``OPS``
     - read
     - core
     - 0
     - operations accepted
   * - 0x024
     - ``LOADS``
     - read
     - core
     - 0
     - loads accepted
   * - 0x028
     - ``EXPORTS``
     - read
     - core
     - 0
     - exports sent
   * - 0x02C
     - ``CYCLES``
     - read
     - core
     - 0
     - core cycles
   * - 0x030
     - ``SB_HOLD``
     - read
     - core
     - 0
     - cycles held by the scoreboard
   * - 0x034
     - ``BANK_HOLD``
     - read
     - core
     - 0
     - cycles held by SRAM slots and the tile entry
   * - 0x038
     - ``EX_HOLD``
     - read
     - core
     - 0
     - from release 1.1: cycles in which ``ex_valid`` is high and ``ex_ready``
       is low (an export held by its consumer); before release 1.1 the
       address gets ERROR like any other that is not listed

A write to a read-only register, and a read of ``CLEAR``, get ERROR.

Access timing
~~~~~~~~~~~~~

A fabric register is read or written with no wait state. An access to a core
register gets wait states until the core domain has carried it out, and ends
within 10 ``fab_clk`` cycles with both domains out of reset. A counter read
returns the value that the counter holds in the cycle before the
``core_clk`` edge at which the core domain takes the request. The ERROR response takes two cycles: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high.
