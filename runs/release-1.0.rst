============
Release 1.0
============

Release 1.0 of brx is commit c429c42. It is not a sign-off: the commit's
``make signoff`` gives SIGNOFF OPEN, with the mutant bar alone on the pending list.
This record was written at commit 5560577 from the seventh full sign-off run, before
the rebuild of the record "Fifth route: rebuild on a new machine".

What was run on it
==================

A clone of the repository with an empty ``build/`` (a link to an empty cache folder)
built the design with ``make flow-final`` and then ran ``make signoff`` and
``make handoff`` at commit c429c42. The flow's stages were built at the commits 2d0d616
and 692e93d, whose stage inputs are those of c429c42, so ``make signoff`` at c429c42
rebuilt no stage; the record "Fifth route: clean rebuild and sign-off" gives the
order.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - SIGNOFF OPEN: every check of the sign-off tool passed but ``mutants`` (25 of 30
       caught against 26, on the pending list); the project's own checks passed and
       the target exited 0. Its scan shift simulation ran on the placed database;
       run afterwards on the final one it passed on all eight chains, and commit
       5318521 makes ``make signoff`` run it there
   * - ``make handoff``
     - every view written and read back: 211 ports agree in the netlists, the abstract,
       the three timing models, the pin table and the pin order, and both stand-alone
       SDCs read onto the netlist without an unmatched object
   * - ``.ci/run`` (``make test``) on another clean clone, with an empty ``HOME``
     - passed: "1 passed, 0 failed", 20 min 56 s beside the sign-off run
   * - ``make handoff-compare``
     - the slow and fast models against flat timing, in the record "Hand-off views
       against flat timing". At c429c42 the target had no typical corner

``signoff run signoff/brx.toml --release`` was not run. The release bars require
nothing to be open, and the mutant bar is: five rounds of port-level tests reached 25
of 30 against 26, scoreboards at internal unit boundaries cannot stand in the
top-level bench (the sign-off's design check fails a bench that reaches inside the
design, and the mutants run on a flattened netlist), and ``signoff/pending`` gives each
survivor with the reason no test reaches it.

What the chip team receives
===========================

``make handoff`` on this commit writes into ``build/handoff/``: the GDS with fill and
the SRAM layouts, the LEF abstract, a Liberty timing model at each of the three corners
in functional mode, the netlist with and without supply connections, SPEF at each
corner, stand-alone SDC for func and shift, and the pin order. The integration notes
(``doc/integration.rst``) describe them; none is committed.

Open at this release
====================

* The mutant bar, as above.
* Hold buffers: about 1,670, most on SRAM inputs and on data crossings between the clock
  trees; useful skew at the crossing leaves is untried.
* Dynamic IR drop is not analysed.
* Clock skew with OCV. The own clock check averaged each pin's early and late
  arrivals, so that the 5% derates cancelled, and gave 0.533 ns on ``clk_rx``. Read
  later on the rebuild's final database with the derates in and the common path's
  pessimism removed, ``clk_rx`` gives 0.674 ns, over the specification's 0.6 ns at
  slow with OCV (record "Fifth route: rebuild on a new machine"). Release 1.0 therefore
  misses the skew target as the specification states it.
* The timing model's earliest output delays are the latest path's, so the chip must
  take hold on the outputs from the comparison in the record "Hand-off views against
  flat timing" or from flat timing.
* In this run the typical model was written but not compared with flat timing. It was
  compared later, on the database of the eighth full run (the rebuild from commit
  33383cc, whose stage inputs are those of c429c42), by ``make handoff-compare`` at
  commit 588f0a6, which added the typical corner. The record "Fifth route: rebuild on a
  new machine" gives the figures.

Figures
=======

The figures of the release are those of the seventh full sign-off run, in the record
"Fifth route: clean rebuild and sign-off" and in ``runs/signoff.csv``, which that run
wrote: setup +0.231 ns and hold +0.048 ns over both modes and three corners, 58,055
placed cells of 977,160 um2 in a 2,899,220 um2 outline, 37.29 mW on the workload, IR
drop 0.54% on ``VDD``, sample-to-bit latency 2,326 ``clk_rx`` cycles and one bit per
``clk_rx_d4`` cycle.
