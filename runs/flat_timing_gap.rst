Flat timing against sign-off
============================

Before the 1,200 MHz grade, two gaps between the project's own timing and
sign-off were traced to their cause, because the grade's flat timing has to
be trusted at 833 ps. Both were read on the layouts of release 1.1 as built
in the working folder: the tile, and the ECO's top.

.. list-table::
   :header-rows: 1

   * - Figure, setup at SS in ``func``
     - Flow or flat timing
     - Sign-off
   * - tile, flow's final stage against the tile's sign-off
     - +9.9 ps (``bc_in_uniform[82]`` to ``bc_out_uniform[82]``)
     - +22.1 ps (``bc_in_b_sel[1]`` to ``b_operand[72]``)
   * - ECO top, ``u_counters.events[5]`` to ``export_hold_cycles[30]``
     - +17.4 ps (flat timing)
     - +34.0 ps (``--only slack`` run on the same DEF)

Each side was first reproduced exactly in a session of its own, and then
one input at a time was swapped between them: the SPEF, the timer, and the
register that the port budgets count from. Derates, uncertainty, clock
reconvergence, libraries and the reading of the netlists and SPEF
(``read_spef -path`` for each tile) are the same on both sides.

Extraction
----------

The flow's SPEF comes from the router's own extraction. On the same DEF and
the same rules file it gives the tile 10.8% more wire capacitance than
sign-off's extraction (13,872 fF against 12,515 fF) and the top 7.2% more
(183,443 fF against 171,189 fF). OpenROAD's extraction, run with the flow's
own command on the flow's DEF, gives sign-off's figure exactly, and none of
five options of the router's extractor closed the gap.

This is the whole of the top's gap. Flat timing with sign-off's SPEFs reads
the counter path at +33.9 ps, and sign-off's session with the flow's SPEF
at +17.5 ps. Every cell of the 25 on the path is 0.2 to 1.4 ps slower on
the flow's SPEF, and no stage stands out.

On the tile it accounts for 3.5 ps of sign-off's worst path. A further
1.0 ps comes from the reference register of the port budgets, which the
flow's final stage picks before extraction and sign-off after it.

The output budget's reference register
--------------------------------------

The tile's flow and sign-off name different worst paths. Sign-off reads the
feed-through ``bc_in_uniform[82]`` to ``bc_out_uniform[82]`` at +45.3 ps,
against the flow's +9.9 ps. The data side agrees to 0.05 ps, and only the
capture side differs: the router times the reference register's clock
early (5% below its launch value, 191.96 ps for 227.46 ps), and sign-off's
timer takes it at its late value, the same as the launch. On the
feed-throughs that is 35.5 ps, on the optimistic side in sign-off.

::

   router     1129.46 ^ u_operand_select.a_operand[31]$_DFF_P_/CLK   (937.5 + 191.96)
              -260.00  841.46   output external delay          slack   9.94
   sign-off   1165.00 ^ u_operand_select.a_operand[31]$_DFF_P_/CLK   (937.5 + 227.50)
              -260.00  877.00   output external delay          slack  45.45

Fix
---

* Flat timing of the 1,200 MHz grade reads the SPEF of each level's
  sign-off run, set in the grade's make settings. The base grade's flat
  timing keeps the flow's SPEF, so its build and its records stand as they
  are. ``make signoff`` runs the grade's flat timing after the grade's
  sign-offs.
* The 35.5 ps on output budgets lies in the sign-off command's timer, which
  is the kinder side. Tile-alone port paths are therefore not taken from
  sign-off alone: flat timing, which the router runs and which times the
  broadcast from the launch register in the west strip to the fourth
  tile's operand register, stands in for them, as the README's open items
  say.

Port budgets from the mean
--------------------------

The specification counts every port budget from the mean clock arrival at
the top's registers. The constraints ask for it through the sign-off
command's ``at_mean_arrival``, which hands the timer the register nearest
the mean as a reference pin. Each timer then takes that pin's arrival on
its own side of the check, and neither counts from the mean. This was read
on release 1.2's top in the working folder, from flat timing and from a
sign-off ``slack`` run on the same extraction, in the ``func`` mode at SS,
on the path from ``u_export.head`` to ``ex_data[166]``:

::

   term                          router (flat)   sign-off   from the mean
   launch clock, late                 649.28      649.10
   data arrival                       962.38      962.22
   reference at capture               550.95      632.32        592.6
                                    (early)      (late)
   common-path credit                 +25.30        0
   uncertainty, output delay      -28, -418   -28, -418    -28, -418
   slack                               +0.86      +57.09       +17.22

On the same path sign-off reads 56.2 ps more than flat timing: 81.4 ps of
the reference's late arrival against its early one, less 25.3 ps of credit
that only the router gives, and 0.2 ps of delay calculation. Extraction,
derates and the set of registers in the mean are the same on both sides.
The +16.0 ps that release 1.2 compared with flat timing's +0.9 ps was
sign-off's worst path, from ``u_counters.events[2]`` to
``u_counters.exports[31]``, which has no port budget and which flat timing
read at +15.9 ps. On inputs both timers launch from the reference's late
arrival for setup and its early one for hold, 41.7 ps on the safe side.

.. list-table::
   :header-rows: 1

   * - Class at SS
     - Router, reference pin
     - Sign-off, reference pin
     - From the mean
   * - ``ex_data`` setup
     - +0.9 ps
     - +57.1 ps
     - +17.2 ps
   * - ``ex_data`` hold
     - +90.0 ps
     - +146.5 ps
     - +106.4 ps
   * - ``ld_data`` setup
     - +15.2 ps
     - +16.8 ps
     - +56.8 ps
   * - ``ld_data`` hold
     - +4.1 ps
     - +5.8 ps
     - +45.7 ps

Flat timing now counts every port budget from the mean: while it reads the
constraints, each port delay is shifted by the mean arrival of the top's
registers, added on an input and taken from an output, and given against
the clock's edge. The sign-off side lies inside the sign-off command, which
counts an output budget about 40 ps on the optimistic side. It stays open
in the README as a ``tool:`` item, with flat timing standing in for the
output budgets.

Not checked
-----------

Only setup at SS in the ``func`` mode was compared. Hold, the FF corner and
the ``shift`` mode were not. Why the router's extractor counts more
capacitance was not found. The figures of the older records (+7.1 and
+29.0 ps for the tile, +12.5 and +24.7 ps for the top) came from databases
that are no longer built and were not reproduced. The ECO's top as built in
the working folder read +19.4 ps of setup at sign-off (``ex_ready`` to
``u_counters.events[5]``), where the release run of release 1.1 recorded
+24.7 ps.
