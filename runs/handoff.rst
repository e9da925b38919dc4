Hand-off views
==============

``make handoff`` was run at 4 threads on the layout of the last whole sign-off
run (d2cb1de). From an empty ``build/handoff`` it wrote the views and read
them back in 43 s, and every check passed. The project's clock check
(``make check-clock-SS``, ``-TT``, ``-FF``) was run on the same layout, before
and after the final report was redone, with the same figures both times.

Insertion delay
---------------

The clock check counts from the input of the ``BUFx4_ASAP7_75t_R`` that drives
the clock port. The models' arcs count from the clock pin, and the reading of
the views puts the same driver in front of them.

.. list-table::
   :header-rows: 1

   * - corner
     - check, min / max / skew (ps)
     - model arcs at 0 ps transition, min / max (ps)
     - model behind the driver, min / max (ps)
     - mean arrival from the pin (ps)
   * - SS
     - 259.3 / 309.0 / 49.7
     - 234.3 / 296.3
     - 245.4 / 309.8
     - 254.5
   * - TT
     - 190.1 / 236.5 / 46.4
     - 173.7 / 228.4
     - not read
     - 192.3
   * - FF
     - 151.7 / 197.5 / 45.8
     - 140.2 / 191.8
     - 145.3 / 197.9
     - 158.1

The rising ``core_clk`` arcs of each model, the index being the transition at
the pin (0, 5, 10, 20 ps and on)::

    imola_cqs_SS.lib  min_clock_tree_path  values("234.32,235.73,237.16,240.06,...
                      max_clock_tree_path  values("296.29,297.7,299.13,302.02,...
    imola_cqs_TT.lib  min_clock_tree_path  values("173.67,175.09,176.47,178.86,...
                      max_clock_tree_path  values("228.35,229.77,231.14,233.51,...
    imola_cqs_FF.lib  min_clock_tree_path  values("140.19,141.4,142.56,144.51,...
                      max_clock_tree_path  values("191.77,192.98,194.13,196.06,...

``ahb_hclk`` has arcs too (44.0 to 48.3 ps at SS, 27.5 to 30.7 ps at FF).

Behind the driver the maximum agrees with the check within 1 ps. The minimum
is 14 ps lower at SS and 6 ps lower at FF. A session of the block at SS with no
driver and no derates gave the earliest register 234.3 ps on the early side
and 246.6 ps on the late side. The model takes the early side, and the check
takes each pin's late arrival, which accounts for the gap.

Standalone constraints
----------------------

``imola_cqs_func.sdc`` and ``imola_cqs_shift.sdc`` were read by plain OpenSTA
(``sta``) with the block's netlist and SPEF and no other file. Their slack
agrees with sign-off's within 5 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, standalone (ps)
     - setup, sign-off (ps)
     - hold, standalone (ps)
     - hold, sign-off (ps)
   * - func, SS
     - 98.9
     - 103.9
     - 34.8
     - 33.3
   * - func, FF
     - 214.3
     - 214.6
     - 9.1
     - 8.7
   * - shift, SS
     - 709.9
     - 710.2
     - 34.8
     - 33.3
   * - shift, FF
     - 905.4
     - 904.6
     - 9.1
     - 8.7

The reference registers differ from sign-off's, which picks one at each corner
(``u_bank[0].g_ctx_held[1].word[3]`` at SS). The standalone files name
``u_bank[4].ctx_result[11]`` for ``core_clk`` and ``u_regs.access_word[0]`` for
``ahb_hclk``, the registers nearest the mean at SS in the router's own timer.

Reading of the views
--------------------

Both corners passed the checks of the abstract and of the placed copies::

    PASS views_layers_to_m7 0 above M7 or unknown to the cut stack
    PASS views_size 219.132 x 156.600 um, die 219.132 x 156.600 um
    PASS views_pin_sides 0 pins off their side
    PASS views_placed_sides 0 pins of the copies off their side
    PASS views_copies_alike_SS 0 interfaces timed apart between the copies
    PASS views_port_slack_SS worst 38.3 ps at the copies' ports
    PASS views_port_slack_FF worst 13.4 ps at the copies' ports

The case with ``cpl_valid`` moved to the east edge failed as it must::

    FAIL views_pin_sides 1 pins off their side {cpl_valid on {east}, wanted west}
    FAIL views_placed_sides 2 pins of the copies off their side {u_cqs0/cpl_valid on {east}, wanted west} {u_cqs1/cpl_valid on {west}, wanted east}
    check_views SS pin_wrong_side.lef: FAIL

Slack at the copies' ports
--------------------------

Each figure is the worst slack of the interface over the endpoints listed as
sign-off lists them, one row an endpoint with its worst path. Inputs are the
endpoints whose worst path starts at a port of the interface, outputs the
interface's output ports. Sign-off's figures are those of the last whole run
(``timing/func/SS`` and ``FF``). A positive difference means the model reads
more slack.

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup, model / sign-off / difference (ps)
     - SS hold
     - FF setup
     - FF hold
   * - completions in
     - 161.6 / 108.4 / +53.2
     - 106.9 / 70.0 / +36.9
     - 335.3 / 302.4 / +32.9
     - 53.7 / 28.9 / +24.8
   * - completions out
     - 169.0 / 169.9 / -0.9
     - 114.0 / 113.0 / +0.9
     - 228.6 / 229.0 / -0.3
     - 66.1 / 66.0 / +0.2
   * - SQ-head in
     - 207.0 / 147.4 / +59.7
     - 98.8 / 67.3 / +31.5
     - 398.3 / 363.3 / +34.9
     - 48.4 / 25.9 / +22.5
   * - SQ-head out
     - 244.6 / 245.9 / -1.3
     - 132.6 / 131.7 / +0.8
     - 319.1 / 319.2 / -0.1
     - 71.1 / 71.1 / 0.0
   * - credits in
     - 222.5 / 159.5 / +63.0
     - 120.5 / 83.4 / +37.1
     - 437.8 / 400.4 / +37.5
     - 59.5 / 33.7 / +25.8
   * - credits out
     - 235.5 / 238.8 / -3.3
     - 205.8 / 202.4 / +3.4
     - 326.8 / 327.8 / -1.0
     - 122.6 / 121.5 / +1.1
   * - descriptors in
     - 381.4 / 335.0 / +46.4
     - 140.2 / 98.8 / +41.4
     - 550.2 / 529.2 / +21.0
     - 63.0 / 36.2 / +26.8
   * - descriptors out
     - 204.8 / 211.0 / -6.2
     - 130.6 / 142.9 / -12.3
     - 341.3 / 342.8 / -1.5
     - 61.6 / 70.6 / -9.0
   * - AHB in
     - 823.1 / 794.9 / +28.2
     - 38.3 / 34.0 / +4.3
     - 1111.2 / 1097.2 / +14.0
     - 13.4 / 10.3 / +3.1
   * - AHB out
     - 171.0 / 171.6 / -0.6
     - 58.2 / 57.9 / +0.3
     - 214.2 / 214.6 / -0.4
     - 28.2 / 28.0 / +0.2
   * - tick in
     - 371.9 / 329.4 / +42.5
     - 110.3 / 75.4 / +34.9
     - 457.5 / 432.8 / +24.7
     - 55.5 / 32.0 / +23.5
   * - core reset in
     - 278.6 / 256.8 / +21.8
     - 110.7 / 74.4 / +36.3
     - 566.1 / 563.5 / +2.6
     - 64.1 / 39.3 / +24.8

The inputs read more slack in the models than at sign-off, 22 to 63 ps of
setup on the streams at SS and up to 41 ps of hold. The models are written without the block's 5% OCV derates, and the derates that
the top applies reach the models' delay arcs but not their setup and hold
arcs. At sign-off the late and early derates act on the reference register's
arrival, the data path and the capturing register's clock, so the gap grows
with the insertion delay and is larger at SS than at FF. To confirm it, both
sides were timed again without the global derates (the block in the router's
timer from the same layout). Input setup then agreed within 3.5 ps on every
interface but AHB (+7.9 ps at SS) and the core reset.

The outputs agree within 4 ps, except the descriptors (6.2 ps less setup and
12.3 ps less hold at SS, 9.0 ps less hold at FF). The close match is partly a cancellation. Without derates on
either side the stream outputs and most input holds read 11 to 16 ps more
slack at SS and 5 to 9 ps more at FF, and AHB stays within 5 ps. The worst
outputs of the four streams are the readies and ``dsc_valid``, reached from
``core_rst_n`` port to port. The block's timer takes the reference register's
late arrival when it launches such a path and the early one when it captures
it, 15.3 ps apart at SS with no derates, while the SDC gives one mean figure
for both. The input holds are explained only in part by this: the early side
of the reference register lies 5.6 ps under the mean at SS, against a
difference of about 13 ps.

``core_rst_n`` to the core registers reads 33 ps less slack in the SS model
than in the block without derates (279.5 against 312.8 ps at
``u_bank[7].ctx_result[28]``). Timed as the model was written, with no driving
cell, the block's worst such path (to ``u_bank[6].ctx_result[28]``, 607 ps of
reset tree) gives 402.9 ps from the port to the register against the model's
setup arc of 401.2 ps, so the model is true to that session. With the
``BUFx4_ASAP7_75t_R`` in front of the port the block reads 26 ps more slack,
which is not explained. The model is the pessimistic side here.

Release layout, models with the block's derates
-----------------------------------------------

The figures above are those of the layout of d2cb1de, with models written
without the block's derates. The models are now written with the block's 5%
OCV derates kept, because the chip's derates cannot reach a model's setup and
hold arcs. The delay arcs of a model come out unchanged, and the top still
derates them as cells. On the layout of d6ba17b this took the largest input gap
from +80.8 to +42.6 ps (credits at SS), and the AHB inputs came within 2 ps.

The table gives the reading of the release layout (commit 79a4dce, repair to
50 ps of setup margin), made in the project's checkout against the whole
sign-off run of ac4a7de, whose final DEF is the same file. ``make handoff``
passed there in 33 s at 4 threads.

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup, model / sign-off / difference (ps)
     - SS hold
     - FF setup
     - FF hold
   * - completions in
     - 111.7 / 79.9 / +31.9
     - 111.1 / 92.6 / +18.5
     - 306.4 / 286.6 / +19.8
     - 45.8 / 33.3 / +12.6
   * - completions out
     - 152.8 / 149.5 / +3.3
     - 135.5 / 138.8 / -3.2
     - 228.1 / 225.9 / +2.2
     - 72.1 / 74.2 / -2.1
   * - SQ-head in
     - 122.2 / 93.5 / +28.7
     - 75.2 / 57.1 / +18.1
     - 364.5 / 346.5 / +18.0
     - 35.6 / 21.5 / +14.1
   * - SQ-head out
     - 218.5 / 219.1 / -0.6
     - 159.3 / 159.2 / +0.1
     - 308.9 / 309.3 / -0.3
     - 79.6 / 79.5 / +0.1
   * - credits in
     - 158.9 / 126.7 / +32.2
     - 120.5 / 103.6 / +16.8
     - 412.0 / 383.4 / +28.6
     - 50.2 / 37.3 / +13.0
   * - credits out
     - 214.3 / 215.2 / -0.9
     - 227.3 / 227.0 / +0.3
     - 332.5 / 332.7 / -0.2
     - 118.1 / 123.3 / -5.2
   * - descriptors in
     - 347.5 / 327.8 / +19.7
     - 122.1 / 98.2 / +23.9
     - 536.1 / 523.2 / +12.9
     - 51.3 / 33.4 / +17.9
   * - descriptors out
     - 211.0 / 211.3 / -0.4
     - 122.5 / 138.7 / -16.2
     - 351.3 / 351.0 / +0.3
     - 55.1 / 66.4 / -11.3
   * - AHB in
     - 772.9 / 771.5 / +1.5
     - 33.3 / 34.8 / -1.6
     - 1086.0 / 1085.2 / +0.7
     - 9.5 / 9.6 / -0.1
   * - AHB out
     - 191.1 / 191.5 / -0.4
     - 47.2 / 47.0 / +0.2
     - 222.1 / 222.4 / -0.2
     - 24.0 / 23.8 / +0.1
   * - tick in
     - 350.5 / 326.8 / +23.7
     - 92.0 / 70.6 / +21.4
     - 447.4 / 433.1 / +14.3
     - 44.1 / 27.7 / +16.4
   * - core reset in
     - 237.2 / 217.1 / +20.1
     - 103.4 / 87.2 / +16.2
     - 562.0 / 552.6 / +9.4
     - 48.5 / 36.1 / +12.4
   * - scan in
     - 289.4 / 263.3 / +26.0
     - 77.3 / 62.6 / +14.7
     - 431.4 / 415.0 / +16.4
     - 30.5 / 16.6 / +13.9
   * - scan out
     - 236.2 / 270.5 / -34.3
     - 143.0 / 161.1 / -18.0
     - 407.3 / 425.7 / -18.4
     - 65.4 / 74.7 / -9.3

The stream and AHB outputs agree within 3.3 ps, except the descriptors' hold
(16.2 ps less at SS, 11.3 ps less at FF), and the AHB inputs within 1.6 ps. The
inputs of the ``core_clk`` domain still read 9 to 32 ps more slack than
sign-off. The likely rest of the cause is the reference register's arrival,
which sign-off derates (late when the data launches, early when it is held)
and which the reading adds as one mean without derate. At SS 5% of the
255.1 ps mean arrival is 12.8 ps. This was not traced path by path.

The clock-tree-path arcs at a transition of 0 ps are 234.4 and 298.7 ps at SS,
176.5 and 227.4 ps at TT and 142.5 and 189.1 ps at FF. Behind the driver the
reading gives 243.9 and 310.5 ps at SS and 146.9 and 194.6 ps at FF, against
the clock check's 257.9 and 309.8 ps and 153.1 and 194.3 ps.

Open points
-----------

- With the block's derates in the models, the inputs of the ``core_clk``
  domain still read 9 to 32 ps more slack than sign-off (release layout).
  The chip must keep that difference as margin there.
- The scan ports in functional mode were compared too: inputs +49.0 ps setup
  at SS, outputs -28.0 ps setup at SS and -14.4 ps at FF. Without derates the
  scan outputs agree within 8 ps. The top derates a model's clock-to-output
  arc whole, insertion included, where sign-off gives back the derate on the
  clock path that the launching register shares with the reference register,
  which most likely accounts for this gap and for the descriptors' outputs.
  It was not traced path by path. There is no model of scan shift, so shift
  timing at the chip needs the netlist.
- The reading compares against the whole sign-off run of the build
  (``HANDOFF_SIGNOFF``, by default ``SIGNOFF_OUT``), and fails unless that
  run's inputs hold the final DEF. It was seen to fail with the drc run of an
  older layout.
- The ``core_rst_n`` gap above is open.
- The pin sides come from the side columns of the documents' tables, and the
  scan ports from the words "on the south edge" in one cell. A port that the
  documents place only in running text is not found, and fails the check as a
  pin with no side.
- The TT model was not read.
