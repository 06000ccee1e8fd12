ECO 2 in both grades
====================

Release 1.4 makes ``SB_HOLD`` and ``BANK_HOLD`` count a cycle in which D
reads a uniform entry whose write is booked as rule 1 says, under
``SB_HOLD`` (specification, section Functional ECO 2; design review row
R9-1). Both grades take it as a functional ECO on their routed tops, from
one RTL patch and one gate patch of 29 gates. Figures are at SS with 5%
derates unless the row says otherwise; the sign-off figures are from the
runs named below, on the layouts that ``make eco2`` and ``make g1200-eco2``
build at commit afecb24 and later (the ECO scripts have not changed since).

.. image:: valu_1200_eco2_spares.png

The picture is the 1,200 MHz grade's routed top after the ECO, as ``make
g1200-eco2-image`` draws it, scaled to 900 pixels wide: the spare clusters,
the 29 used spares and the patch's nets, which run about 90 um south from
the issue registers (``ub_row``, ``d_b_index``) to the counters' event
registers, west of the first SRAM pair.

The test
--------

The bench patch adds the hold counts to the directed case of a uniform load
followed one edge later by a DP4 reading the same entry, three new cases
(another entry, a reader two edges after the load, a load delayed by an
operation in D) and the counts of DR-5. On the release 1.3 RTL the
``directed`` run fails with six count errors, the first being ``uniform load
then operation: SB_HOLD 0, expected 1``; on the patched RTL all twelve runs
of the bench list pass in the simulator and in Verilator, at 937.5 and
833 ps and from a random start.

The gates
---------

Every register's output in the layout is QN, so the 8-bit comparison
takes both sides inverted: bits 0, 2, 4 and 6 as a NOR2 and an AO22, bits 1,
3, 5 and 7 as a NAND2 and an OAI22, then a tree of NAND2 and NOR2 to
``hit``, and ``events[3] = old_sb | old_bank & hit``, ``events[4] =
old_bank & !hit`` ahead of the event registers. A truth-table run of the
29 gates against the RTL's expressions over 200,000 random values found no
difference before the layouts were made; sign-off's ``equiv`` and ``rtl``
checks then proved each final netlist equal to its grade's synthesis of the
patched RTL and to the RTL.

Base grade
----------

The gates went in as new cells at the mean of their neighbours on
release 1.1's routed top, start cells locked. Repair on the extracted
wires found nothing to do, and the changed nets routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 2
   * - cells added, moved
     - \-
     - 29, 0 (sign-off ``frozen``: 0 resized, 0 removed, 51 nets rerouted)
   * - final stage, setup and hold
     - \-
     - +12.6 ps, +7.9 ps; the event registers +193.1 and +226.2 ps of setup
   * - sign-off, setup at SS and hold at FF
     - +24.7 ps, +7.8 ps
     - +25.1 ps (``ld_data[745]``), +7.8 ps; the event registers
       +219.9 and +245.0 ps of setup
   * - power at TT, static drop VDD and VSS
     - 109.2 mW, 1.11% and 1.19%
     - 109.18 mW, 1.11% and 1.19%

1,200 MHz grade, in metal alone
-------------------------------

Each gate takes a free spare of release 1.3's top, its inputs leave the
cluster's tie net and its output drives the patch net; only the changed
nets are routed again. The source registers stand at about (30 to 44, 150
to 157) um and the event registers at (22.5, 59.7) and (24.4, 61.8) um, so
the cone runs about 90 um south along the west strip. Four choices of
spares were tried, each judged on the extracted wires of the ECO stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup on ``events[3]``
     - What the paths showed
   * - 1: each gate the free spare of its cell nearest to an estimate of
       where it would stand
     - -126.0 ps
     - the tree's NAND2 and NOR2 gates scattered (one cluster has one of
       each): ``eq6`` at (43, 177), ``ne67`` at (8, 165), ``eq47`` at (70,
       151), ``ne`` at (27, 117) um; NAND2x1 and NOR2x1 drove 12 fF with
       140 to 200 ps slopes
   * - 2: gates in order of depth, each the spare nearest to its inputs'
       drivers and to a point on the line from the source registers to the
       event registers as far as its depth goes
     - +5.7 ps
     - the XNOR stage sat at the source registers, but ``eq47`` still went
       55 um west and then 75 um back
   * - 3: as 2, with an OAI22 (two inputs left low) for a NAND2 and a NOR2
       for an inverter
     - -8.2 ps
     - the XNOR stage's NAND2 gates took the OAI22 spares that its second
       gates needed, which then went 25 um south
   * - 4: as 3, then moves to a free spare and swaps of two gates while the
       half-perimeter of the patch's nets shrinks (1,417 um to 1,193 um in
       3 passes)
     - +98.7 ps
     - 11 clusters used, the tree along x = 27 to 48 um; no gate more than
       one hop from its neighbours

Trial 4 is the layout. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 2
   * - cells added, moved, resized
     - \-
     - 0, 0, 0 (sign-off ``frozen``; 59 nets rerouted)
   * - spares
     - 798 spares in 114 clusters
     - 29 gates used (11 clusters), 769 spares left free; spare check passes
       with every cell within 19.3 um of a cluster
   * - final stage, setup and hold
     - +10.0 ps, +10.3 ps
     - +10.1 ps, +10.3 ps; the event registers +98.7 and +106.0 ps of setup
   * - sign-off, setup at SS and hold at FF
     - +2.7 ps (``ld_data[980]``), +10.3 ps
     - +3.6 ps (``ld_data[980]``), +10.3 ps; the event registers
       +119.6 and +130.0 ps of setup, +101.6 ps of hold at FF
   * - power at TT, static drop VDD and VSS
     - 126.83 mW, 1.468% and 1.387%
     - 126.84 mW, 1.469% and 1.387%

The router took the 30 changed nets with 2 violations after its first
pass and none after. The first base-grade layout named its cells like their
output nets (``eco2_booked``), and sign-off's netlist reader stopped on the
clash in ``equiv`` and ``structure`` (design review row R9-6); the cells are
now ``eco2_gate_NAME``.

Sign-off
--------

Both ECO layouts were signed off by whole runs with ``--record`` in the
working folder (commit 6d50743, whose layouts are those of the release
run): ``valu_eco2`` and ``valu_1200_eco2`` gave SIGNOFF PASS with 30
checks passed and ``record`` written rather than compared (commit caf122f
holds the figures). In both, ``frozen`` passed against the start's routed
DEF with placement and clock tree kept, ``equiv`` proved the final netlist
equal to the grade's synthesis of the patched RTL, ``rtl`` matched it to
the RTL, and the bench with the new cases passed on the RTL and on both
netlists. The drawn mutants were 30 of 30 and 20 of 20 with the SRAM access
monitor, 96.7% and 95.0% with the main bench alone: besides the read enable
of ``u_rf_b1_z`` held on (open since release 1.0), the main bench misses
bit 6 of the uniform SRAM's address inverted at its pin, which permutes the
uniform entries alike for writes and reads and so changes no output; the
monitor catches both. The release run (record *Release 1.4*) signs the same
layouts off with ``--release``.

The first ``make signoff`` on a new machine, on release 1.3's steps at
commit fab80bd on a new machine, rebuilt every earlier layout byte for
byte (base tile DEF and GDS 03b623da and 2ec58208, release 1.0.1's top
7a51a600 and f2fe2f62, ECO 1 710d49a7 and 766a15ab, grade tile GDS
8f300a4a, grade top GDS f59965f4) and passed every step in 7,791 s:
SIGNOFF PASS for both tiles, release 1.0.1's top (30 checks), ECO 1 (31)
and the grade's release 1.3 top (31).
