=====================================
Hand-off views against flat timing
=====================================

We wrote the hand-off views from the final database of the third route
(``route-third-signoff.rst``, commit dd7f38c) with ``make handoff`` at commit 148f507,
then compared the functional-mode timing models with flat routed timing of the same
database, port group by port group. The worktree held copies of that run's
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in ``build/flow``, so make
was told to take them as they are:

.. code-block:: text

   make -o build/flow/final.odb -o build/flow/final.gds -o build/flow/final.def handoff
   make -o build/flow/final.odb -o build/flow/final.gds -o build/flow/final.def handoff-fault
   make -o build/flow/final.odb -o build/flow/final.gds -o build/flow/final.def handoff-compare

``make handoff`` took 5 min 52 s from an empty ``build/handoff``, with one extraction
(under a minute) whose corner copies differ only in ``C_UNIT``. ``handoff-fault`` took
17 s and ``handoff-compare`` 3 min 15 s.

Read-back
=========

The target reads every view back and fails on a mismatch. The abstract, both netlists,
the three models, the pin table and the pin order name the same 211 ports, the abstract's
obstructions leave the keep-out open on Metal1 to Metal4 (141 obstructions were cut
around it), and each mode's SDC reads onto the hand-off netlist in OpenSTA, together with
the slow SPEF, without a warning:

.. code-block:: text

   hand-off views agree: 211 ports in the netlists, abstract, 3 models, pin table and pin order
   build/handoff/sdc/brx_func.sdc: 4 clocks, 101 inputs, 110 outputs
   build/handoff/sdc/brx_shift.sdc: 2 clocks, 101 inputs, 110 outputs

``make handoff-fault`` renames ``rx_valid`` in a copy of the abstract and in a copy of
the functional SDC, and both checks fail as they must:

.. code-block:: text

     abstract lacks rx_valid
     abstract has rx_valid_renamed, which the netlist lacks
   hand-off views disagree in 2 places
   view check failed on the renamed pin, as it must
   Warning 366: brx_func.sdc line 59, port 'rx_valid_renamed' not found.
   SDC check failed on the renamed port, as it must

The GDS check found the nine SRAMs with their full layout, 2,268,498 shapes each as in
the kit's GDS. The kit's own SRAM layout has four empty subcells (the ``BITKIT_16x2``
corner, edge and connector cells), and the copy has the same four.

Stand-alone constraints
=======================

The committed SDC counts each port budget from a reference register's clock arrival,
which the sign-off's helper picks at each corner. The stand-alone copy folds that
arrival into each delay, the late arrival at slow for ``-max`` and the early arrival at
fast for ``-min`` (clk_rx 2.231 and 0.905 ns, hclk 1.185 and 0.460 ns in func). Read on
the routed database in place of the committed SDC, it gives the same setup slack at slow
to within 1 ps in every port group, and the same hold slack at fast exactly. At the other
corners it is off by the change in arrival, by design. Setup at fast reads 0.68 to
1.23 ns pessimistic on inputs (sample inputs +1.803 against +3.035 ns) and 0.68 ns
optimistic on outputs. Hold at slow reads 0.61 to 1.11 ns pessimistic on inputs and
0.61 ns optimistic on outputs.

Model against flat timing
=========================

Each figure is the group's worst, counted from the clock edge at the port as the model
counts its arcs. Setup and hold are the requirement on the data at the port, and an
output figure is the delay from the clock edge to the port at 10 fF. "Flat" is OpenSTA
on the database with the committed SDC and our extraction, one session a corner as the
sign-off runs it, and "no OCV" is the same without the SDC's 5% derates. The model
figures are read from ``lib/brx_<corner>.lib``, whose clock pins also carry the insertion
delay to the registers (clk_rx 1.952 to 2.322 ns and hclk 0.896 to 0.955 ns at slow,
without the ports' drivers).

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slow flat
     - Slow, no OCV
     - Slow model
     - Fast flat
     - Fast, no OCV
     - Fast model
   * - sample inputs
     - setup
     - -0.056
     - -0.244
     - -0.188
     - -0.102
     - -0.180
     - -0.161
   * - sample inputs
     - hold
     - 1.261
     - 1.113
     - 1.058
     - 0.568
     - 0.504
     - 0.484
   * - AHB-Lite inputs
     - setup
     - 2.187
     - 1.991
     - 2.193
     - 0.741
     - 0.677
     - 0.735
   * - AHB-Lite inputs
     - hold
     - 0.726
     - 0.658
     - 0.457
     - 0.334
     - 0.298
     - 0.238
   * - AHB-Lite outputs
     - latest output
     - 6.247
     - 5.949
     - 5.737
     - 2.332
     - 2.221
     - 2.155
   * - AHB-Lite outputs
     - earliest output
     - 1.817
     - 1.913
     - 5.737
     - 0.759
     - 0.799
     - 2.155
   * - stream outputs
     - latest output
     - 2.415
     - 2.300
     - 2.093
     - 0.957
     - 0.911
     - 0.846
   * - stream outputs
     - earliest output
     - 1.545
     - 1.627
     - 2.093
     - 0.649
     - 0.683
     - 0.846
   * - TREADY inputs
     - setup
     - 4.604
     - 4.289
     - 4.493
     - 1.642
     - 1.523
     - 1.589
   * - TREADY inputs
     - hold
     - 0.324
     - 0.239
     - 0.038
     - 0.177
     - 0.142
     - 0.078

Three causes account for the differences, and no common-path pessimism enters, since
every worst path had none to remove.

* The model carries no OCV. write_timing_model puts the derates aside, so each arc lacks
  5% of its data path and of its clock path. That is most of the gap between the flat and
  model columns, for example 0.30 of the 0.51 ns on the latest ``hrdata`` output at slow.
  A derate on the model's arcs at the top cannot restore it, because a setup or hold
  figure is the difference of a data and a clock delay while OCV acts on their sum. The
  chip should keep the table's differences as margin on these ports (up to 0.13 ns of
  setup on inputs, 0.51 ns on outputs and 0.29 ns of hold at slow) or time brx flat.
* The model leaves out the clock port's driver, as it must, since the chip's own clock
  driver takes its place. With an ideal edge at the pin it also sees the first clock
  buffer switch faster. Without OCV this makes every model setup larger and every model
  hold smaller than flat, by 0.055 ns on clk_rx and 0.20 ns on hclk at slow. hclk's pin
  carries 0.10 pF of net against 0.02 pF on clk_rx, so its driver costs more.
* The model has one clock-to-output per output, the latest path's, and OpenSTA uses it
  for hold as well. The earliest ``hrdata`` bit leaves 1.817 ns after the edge at slow,
  while the model says 5.737 ns. A chip-level hold check on brx's outputs therefore
  reads up to 3.9 ns optimistic at slow and 1.4 ns at fast. The chip must take hold on
  these outputs from the earliest-output rows above, or from flat timing.

The AHB-Lite setup row agrees by chance, because the missing OCV and the missing clock
driver cancel there.

No figure in the table rests on the kit's SRAM Liberty. None of the worst paths passes an
SRAM, and the SRAM clock pins arrive within the spread of clk_rx's registers (2.04 to
2.28 ns against 1.84 to 2.38 ns at slow, without OCV), so they set neither end of the
model's insertion delay. The SRAM Liberty enters the models only through its pin
capacitance on the clock leaves and read-data nets, and through paths inside the block
that reach no port. Note that the fast model reads the SRAM at -55 C
(fast_1p32V_m55C, the kit's only fast view) while the cells are at -40 C, so any
SRAM arc in the fast model is an estimate for a colder die than the rest.

On the fifth route's database
=============================

The views were written again from the final database of the fifth route (record "Fifth
route: clean rebuild and sign-off", commit c429c42), in the clean clone after its
``make flow-final``, with ``make handoff`` and then ``make handoff-compare``. The read-back
passed with the committed pin table ``flow/pin_table.csv`` in place of the provisional
one above:

.. code-block:: text

   hand-off views agree: 211 ports in the netlists, abstract, 3 models, pin table and pin order
   build/handoff/sdc/brx_func.sdc: 4 clocks, 101 inputs, 110 outputs
   build/handoff/sdc/brx_shift.sdc: 2 clocks, 101 inputs, 110 outputs

The models' clock pins carry clk_rx 1.769 to 2.302 ns and hclk 0.884 to 1.024 ns of
insertion delay at slow, 0.803 to 1.068 and 0.401 to 0.460 ns at fast. The comparison,
as ``make handoff-compare`` printed it ("committed" is flat timing with the committed SDC,
"noderate" the same without the 5% derates, "standalone" flat timing with the stand-alone
SDC; "diff" is the model less flat):

.. code-block:: text

   done
   slow_1p08V_125C, committed SDC:
   group           check          flat    model     diff    slack  sram  endpoint
   samples         setup        -0.022   -0.144   -0.122    1.830  no    u_in.sample_q[8]$_DFF_PN0_/D
   samples         hold          1.113    0.918   -0.195    3.960  no    u_in.sample_i[11]$_DFF_PN0_/D
   ahb_inputs      setup         2.721    2.673   -0.048    5.460  no    u_ahb.hold_detect_threshold[9]$_DFFE_PN0P_/RESET_B
   ahb_inputs      hold          0.762    0.505   -0.257   10.300  no    u_ahb.sync_word[29]$_DFFE_PN1P_/D
   ahb_outputs     output        6.282    5.793   -0.489    4.342  no    hrdata[6]
   ahb_outputs     output_min    1.867    5.793   +3.926   10.710  no    hrdata[4]
   stream_outputs  output        2.276    1.980   -0.296   10.350  no    desc_tdata[15]
   stream_outputs  output_min    1.499    1.980   +0.481    8.342  no    m_axis_tdata[21]
   tready          setup         4.008    3.916   -0.092    5.169  no    u_cdc.desc_tdata[10]$_DFFE_PN0P_/D
   tready          hold          0.341    0.065   -0.277    9.723  no    u_cdc.desc_tvalid$_DFFE_PN0P_/D
   slow_1p08V_125C, noderate SDC:
   group           check          flat    model     diff    slack  sram  endpoint
   samples         setup        -0.198   -0.144   +0.053    2.106  no    u_in.sample_q[8]$_DFF_PN0_/D
   samples         hold          0.971    0.918   -0.053    4.203  no    u_in.sample_i[11]$_DFF_PN0_/D
   ahb_inputs      setup         2.482    2.673   +0.191    5.747  no    u_ahb.hold_detect_threshold[9]$_DFFE_PN0P_/RESET_B
   ahb_inputs      hold          0.694    0.505   -0.189   10.430  no    u_ahb.sync_word[29]$_DFFE_PN1P_/D
   ahb_outputs     output        5.983    5.793   -0.190    4.582  no    hrdata[6]
   ahb_outputs     output_min    1.965    5.793   +3.828   10.750  no    hrdata[4]
   stream_outputs  output        2.168    1.980   -0.188   10.400  no    desc_tdata[15]
   stream_outputs  output_min    1.578    1.980   +0.402    8.363  no    m_axis_tdata[21]
   tready          setup         3.723    3.916   +0.193    5.503  no    u_cdc.desc_tdata[10]$_DFFE_PN0P_/D
   tready          hold          0.256    0.065   -0.192    9.866  no    u_cdc.desc_tvalid$_DFFE_PN0P_/D
   slow_1p08V_125C, standalone SDC:
   group           check          flat    model     diff    slack  sram  endpoint
   samples         setup        -0.024   -0.144   -0.121    1.830  no    u_in.sample_q[8]$_DFF_PN0_/D
   samples         hold          1.113    0.918   -0.195    2.884  no    u_in.sample_i[11]$_DFF_PN0_/D
   ahb_inputs      setup         2.721    2.673   -0.048    5.460  no    u_ahb.hold_detect_threshold[9]$_DFFE_PN0P_/RESET_B
   ahb_inputs      hold          0.752    0.505   -0.247    9.665  no    u_ahb.sync_word[29]$_DFFE_PN1P_/D
   ahb_outputs     output        6.282    5.793   -0.489    4.342  no    hrdata[6]
   ahb_outputs     output_min    1.867    5.793   +3.926   11.340  no    hrdata[4]
   stream_outputs  output        2.276    1.980   -0.296   10.350  no    desc_tdata[15]
   stream_outputs  output_min    1.499    1.980   +0.481    8.974  no    m_axis_tdata[21]
   tready          setup         4.008    3.916   -0.092    5.168  no    u_cdc.desc_tdata[10]$_DFFE_PN0P_/D
   tready          hold          0.336    0.065   -0.272    9.091  no    u_cdc.desc_tvalid$_DFFE_PN0P_/D
   fast_1p32V_m40C, committed SDC:
   group           check          flat    model     diff    slack  sram  endpoint
   samples         setup        -0.065   -0.120   -0.055    3.061  no    u_in.sample_q[8]$_DFF_PN0_/D
   samples         hold          0.513    0.432   -0.081    3.484  no    u_in.sample_i[11]$_DFF_PN0_/D
   ahb_inputs      setup         0.963    0.933   -0.030    7.913  no    u_ahb.hold_detect_threshold[9]$_DFFE_PN0P_/RESET_B
   ahb_inputs      hold          0.336    0.248   -0.088   10.090  no    u_ahb.sync_word[29]$_DFFE_PN1P_/D
   ahb_outputs     output        2.352    2.178   -0.174    7.573  no    hrdata[6]
   ahb_outputs     output_min    0.783    2.178   +1.394   10.260  no    hrdata[4]
   stream_outputs  output        0.921    0.816   -0.106   11.000  no    desc_tdata[15]
   stream_outputs  output_min    0.642    0.816   +0.174    8.117  no    m_axis_tlast
   tready          setup         1.328    1.283   -0.045    8.552  no    u_cdc.desc_tdata[10]$_DFFE_PN0P_/D
   tready          hold          0.185    0.090   -0.095    9.240  no    u_cdc.desc_tvalid$_DFFE_PN0P_/D

The differences have the causes given above. The model again lacks OCV (up to 0.49 ns
on the latest ``hrdata`` output at slow against flat with derates, 0.19 ns without), and
its one clock-to-output per output again reads up to 3.9 ns late for the earliest
``hrdata`` bit at slow, so the chip must take hold on the outputs from the
``output_min`` rows or from flat timing. No worst path passes an SRAM. At c429c42 the
target compared slow and fast only, so the typical model was written and not compared
here. It was compared later on the rebuild's database, by ``make handoff-compare`` at
commit 588f0a6, in the record "Fifth route: rebuild on a new machine".

Not covered
===========

* On the third route's database the pin table was a provisional one written from the
  database's own pins, since the committed ``flow/pin_table.csv`` had not landed, so its
  agreement there was by construction. The fifth route's views use the committed table.
* The models are of the functional mode only. Scan inputs and outputs on chains of the
  divided clocks (``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[4]``) have no arcs,
  because write_timing_model relates arcs only to clocks defined on ports, and neither
  do the constant outputs, the unread AHB-Lite inputs and the two mode pins.
* On the third and fifth routes' databases the typical model was written but not
  compared with flat timing. The record "Fifth route: rebuild on a new machine" compares
  it (``make handoff-compare`` at commit 588f0a6). The stand-alone SDC's delays are
  exact at slow for setup and at fast for hold only.
* The hand-off netlists were not run through LVS against the GDS here, and the GDS is the
  sign-off run's own, copied unchanged.
* The TopMetal1 supply stripes reach 0.63 um beyond the outline in the GDS, and the
  abstract keeps them so. The chip's abutment and its grid above must allow for that.
