Hand-off views
==============

``make handoff`` was run at 4 threads on the release layout (6_final.def
sha256 59c7cc55…, rebuilt with ``make final FLOW_THREADS=8``) against the
sign-off run recorded for that layout. From an empty ``build/handoff`` it wrote
the views, compared each model with the flat block and read the abstract in
10 min 23 s, and every check passed. The figures below come from that run.

Models against the flat block
-----------------------------

The two-copy top was timed with each model and again flat, with the block's
netlist and SPEF, under one file of top constraints (Integration notes,
section Models against the flat block). Each figure is the model's worst slack
less the flat block's, per interface, direction and check, the larger of the
two copies, and a positive figure means that the model reads more slack.
Before is the model as the release recipe wrote it, after is the model of this
run. Both are compared with the same flat reading.

.. list-table::
   :header-rows: 1

   * - interface, check
     - SS, before / after (ps)
     - TT, before / after (ps)
     - FF, before / after (ps)
   * - completions in, setup
     - +0.3 / +0.3
     - +0.1 / +0.1
     - +0.0 / +0.0
   * - completions in, hold
     - +0.8 / +0.8
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - completions out, setup
     - -0.5 / -0.5
     - -0.5 / -0.5
     - -0.6 / -0.6
   * - completions out, hold
     - +0.3 / +0.3
     - +0.3 / +0.3
     - +0.2 / +0.2
   * - SQ-head in, setup
     - +0.2 / +0.2
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - SQ-head in, hold
     - +0.6 / +0.6
     - +1.0 / +1.0
     - +1.6 / +1.6
   * - SQ-head out, setup
     - -0.5 / -0.5
     - -0.6 / -0.6
     - -0.6 / -0.6
   * - SQ-head out, hold
     - +0.5 / +0.5
     - +0.2 / +0.2
     - +0.3 / +0.3
   * - credits in, setup
     - +0.2 / +0.2
     - +0.5 / +0.1
     - +8.4 / +0.1
   * - credits in, hold
     - +0.3 / +0.3
     - +0.5 / +0.5
     - +1.0 / +1.0
   * - credits out, setup
     - -0.6 / -0.6
     - -0.6 / -0.6
     - -0.6 / -0.6
   * - credits out, hold
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.2 / +0.2
   * - descriptors in, setup
     - -3.1 / -3.1
     - -2.9 / -2.9
     - -2.5 / -2.5
   * - descriptors in, hold
     - +2.0 / +2.0
     - +2.1 / +2.1
     - +2.2 / +2.2
   * - descriptors out, setup
     - -0.3 / -0.3
     - -0.4 / -0.4
     - -0.6 / -0.6
   * - descriptors out, hold
     - -0.2 / -0.2
     - -0.2 / -0.2
     - +0.0 / +0.0
   * - AHB in, setup
     - -0.4 / -0.4
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - AHB in, hold
     - -0.7 / -0.7
     - -0.7 / -0.7
     - -0.2 / -0.2
   * - AHB out, setup
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - AHB out, hold
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - tick in, setup
     - -5.2 / -5.2
     - -5.8 / -5.8
     - -4.6 / -4.6
   * - tick in, hold
     - +4.7 / +4.7
     - +5.3 / +5.3
     - +4.3 / +4.3
   * - core reset in, setup
     - -0.3 / -0.3
     - -0.9 / -0.9
     - -7.7 / -7.7
   * - core reset in, hold
     - +0.1 / +0.1
     - +0.3 / +0.3
     - +0.3 / +0.3
   * - scan in, setup
     - +0.3 / +0.3
     - +0.1 / +0.1
     - +0.0 / +0.0
   * - scan in, hold
     - -0.2 / -0.2
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - scan out, setup
     - -0.7 / -0.7
     - -0.3 / -0.3
     - -0.4 / -0.4
   * - scan out, hold
     - +0.1 / +0.1
     - -0.1 / -0.1
     - -0.2 / -0.2


Scan shift had no model before. The shift models against the flat block in
shift:

.. list-table::
   :header-rows: 1

   * - interface, check
     - SS (ps)
     - FF (ps)
   * - completions in, setup
     - +0.3
     - +0.0
   * - completions in, hold
     - +0.8
     - -0.1
   * - completions out, setup
     - -0.7
     - -0.3
   * - completions out, hold
     - +0.0
     - -0.2
   * - SQ-head in, setup
     - +0.2
     - +0.0
   * - SQ-head in, hold
     - +0.6
     - +1.6
   * - SQ-head out, setup
     - -0.9
     - -0.4
   * - SQ-head out, hold
     - +0.2
     - +0.0
   * - credits in, setup
     - +0.2
     - +0.1
   * - credits in, hold
     - +0.3
     - +1.0
   * - credits out, setup
     - -0.8
     - -0.4
   * - credits out, hold
     - +0.2
     - +0.0
   * - descriptors in, setup
     - -3.1
     - -2.5
   * - descriptors in, hold
     - +2.4
     - +2.6
   * - descriptors out, setup
     - -0.3
     - -0.2
   * - descriptors out, hold
     - -0.2
     - +0.0
   * - AHB in, setup
     - +0.2
     - +0.0
   * - AHB in, hold
     - -0.7
     - -0.2
   * - AHB out, setup
     - -7.9
     - -2.9
   * - AHB out, hold
     - +0.2
     - +0.1
   * - tick in, setup
     - -5.0
     - -4.5
   * - tick in, hold
     - +4.7
     - +4.3
   * - scan in, setup
     - -0.5
     - -0.4
   * - scan in, hold
     - -0.2
     - +0.1
   * - scan out, setup
     - -0.7
     - +0.0
   * - scan out, hold
     - +0.1
     - -0.2


Only the listed exceptions of the Integration notes exceed 5 ps. The first flat
reading agreed with nothing: it read ``tick_1us`` 58 ps better in setup and
47 ps worse in hold than the model at SS. ``read_spef -path`` annotates a
copy's port nets under the copy's path, while the timer looks for them under
the top's net names, so every port net was timed as a bare pin. The comparison
now writes those nets again under the top's names. In shift the flat reading
missed the descriptor outputs (257 ps apart at SS), because the timer passes
no edge through a clock gate whose test enable is held at 1. The flat run now
holds ``scan_en`` on the scan flops' enables alone.

Model writer and output pins
----------------------------

At FF the credit inputs read 8.4 ps more setup slack in the model than flat.
The worst path, ``crd_data[28]`` to ``u_event_in.credit_ready``, passes a full
adder from CI to CON and on from CON to SN::

    64.8   15.0  756.2 v u_event_in._0872_/CI (FAx1_ASAP7_75t_L)
    55.7   38.4  794.7 ^ u_event_in._0872_/CON (FAx1_ASAP7_75t_L)
    36.0   14.9  809.6 v u_event_in._0872_/SN (FAx1_ASAP7_75t_L)

Timed alone, the block reads 388.7 ps of slack on it, and 397.1 ps with the
CON to SN arc disabled, which is where the model stood. The model writer
leaves out arcs that start at an output pin. The session that writes a model
now times each input's setup and hold with the whole timer and raises any
table that reads less. It raised 16 tables at SS (up to 16.7 ps), 26 at TT
(up to 12.8 ps) and 26 at FF (up to 10.1 ps), all setup tables of credit and
SQ-head inputs, and the same in the shift models. At SS and TT the raised tables are rising ``crd_data``
edges, whose paths are not the worst of the interface, so the per-interface
figures above did not show them.

Remaining differences
---------------------

``tick_1us`` differs by 4.3 to 5.8 ps in both checks at every corner, the model
less in setup and more in hold. Its net holds 15.7 fF from the north edge to
``input303``. The model gives the driver that as a lumped pin load, where the
flat block gives it the wire's resistance too:

.. list-table::
   :header-rows: 1

   * - tick_1us, SS hold
     - driver delay (ps)
     - slew at the pin (ps)
     - hold arc from the pin (ps)
     - slack (ps)
   * - model
     - 24.8
     - 52.4
     - 178.1
     - 67.5
   * - flat
     - 31.5
     - 61.3 (71.6 at ``input303/A``)
     - 189.3
     - 62.8

``core_rst_n`` at FF (7.7 ps) and ``ahb_hresp`` in shift at SS (7.9 ps) read
less slack in the model. The model writer's timer times the inputs of one gate
that carry one signal as switching together, where OpenSTA times them one by
one. On ``core_rst_n`` to ``u_ingress.ready`` the two timers agree to 0.1 ps on
every cell but the last::

    u_ingress._0232_/Y (OA331x1_ASAP7_75t_L)   46.5 ps   model writer's timer
    u_ingress._0232_/Y (OA331x1_ASAP7_75t_L)   38.8 ps   OpenSTA

Both are listed as exceptions, with their bounds, in the Integration notes.

Gaps against sign-off
---------------------

The earlier reading compared the models with sign-off and found the inputs of
the ``core_clk`` domain 9 to 32 ps more optimistic, ``core_rst_n`` 20.1 ps
(26 ps on an older layout) and the descriptors' output hold 16.2 ps more
pessimistic at SS. Traced path by path on the release layout, with the
standalone SDC and the flow's SPEF in OpenSTA as the middle step:

.. list-table::
   :header-rows: 1

   * - path, SS
     - sign-off (ps)
     - standalone (ps)
     - earlier reading (ps)
     - reference arrival, reading against standalone (ps)
   * - ``core_rst_n`` to ``u_bank[4].ctx_result[34]``, setup
     - 217.1
     - 224.6
     - 237.2
     - 261.1 against 273.9
   * - ``core_rst_n`` to ``u_bank[7].ctx_result[39]``, hold
     - 87.2
     - 79.7
     - 103.4
     - 259.5 against 235.6
   * - ``u_capsule.dsc_data[94]`` to ``dsc_data[94]``, hold
     - 138.7
     - 146.3
     - 122.5
     - 259.5 against 235.6

Each gap has two parts. The earlier reading counted every budget from the
mean arrival (255.1 ps behind the pin), while the timer counts it from the
reference register's late arrival on max paths and early arrival on min paths.
That moved the ``core_rst_n`` launch 12.8 ps early for setup and 23.9 ps late
for hold, and the descriptors' hold requirement 23.9 ps late. The rest, 7.5 ps,
is sign-off's own extraction, which reads the clock trunk's root net at
35.0 fF where the flow's SPEF holds 52.6 fF. The stream outputs had agreed
within 3.3 ps only because their worst paths run from ``core_rst_n`` port to
port, where the input and the output delay moved by the same amount. The
descriptor outputs' worst hold paths start at registers, so nothing cancelled.

The comparison and the reading now count from the reference register's
arrivals (``imola_cqs_reference_arrival``).

With that change, the reading against sign-off (``check_views``) gives at
SS::

    FIGURE views_slack_core_reset_in_max_SS 216.9 sign-off 217.1 difference -0.2
    FIGURE views_slack_core_reset_in_min_SS 83.1 sign-off 87.2 difference -4.1
    FIGURE views_slack_descriptors_out_min_SS 142.8 sign-off 138.7 difference +4.1
    FIGURE views_slack_completions_in_max_SS 91.4 sign-off 79.9 difference +11.6
    FIGURE views_slack_credits_in_max_SS 138.6 sign-off 126.7 difference +11.9

The stream inputs still read 6 to 12 ps more setup slack than sign-off (8 ps
at FF). The model agrees with the flat block there within 0.3 ps, so this is
most likely sign-off's extraction. Its reference register's late arrival
is 295.2 ps from the clock port, where the flow's SPEF gives the models'
reference 281.6 ps (275.4 ps and the 6.2 ps driver), so its budgets start
13.6 ps later. This part was not traced path by path. The scan outputs read 14.0 ps less at SS, as before, and were not
traced further.

Checks seen to fail
-------------------

The abstract with ``cpl_valid`` moved east still fails the pin checks. The SS
model with ``dsc_ready``'s setup lowered by 20 ps fails the comparison::

    FAIL views_flat_func_descriptors_in_max_SS model 353.1 flat 336.2 difference +16.9 within 5.0
    compare_views 1 runs: FAIL

Not compared
------------

- Only the worst path of each interface, direction and check is compared. A
  pin whose own error hides behind a worse path of its interface is not seen
  there (the rising ``crd_data`` edges at SS were 16.7 ps short and passed).
  The raise in the model session covers every input pin's setup and hold at
  zero transitions, but not the slopes of the tables or the delay arcs.
- Output delay arcs and combinational arcs are not corrected. They agree within
  1 ps here, but an output path through an adder would read short.
- The flat reference is OpenSTA, as at sign-off, not sign-off's own extraction.
  The comparison says nothing about the 7.5 ps between the flow's SPEF and
  sign-off's.
- The TT model is compared in functional mode only. No TT shift model is
  written.
- The top has no wires, so the mirrored copy differs from the other only in
  its pin sides, and both copies always time alike.
- The top's clock reaches both copies with no tree of its own, so the chip's
  skew between copies and its common path pessimism are not part of the
  comparison.

The 1 GHz grade
---------------

The 1 GHz views were written from the layout of commit c3ae32f (6_final.def
sha256 9f6abf2a…), against sign-off's timing group run on the same DEF. With
the recipe of that commit eight comparisons failed, six of them at SS::

    FAIL views_flat_func_ahb_out_min_SS model 66.8 flat 73.9 difference -7.1 within 5.0
    FAIL views_flat_func_core_reset_in_max_SS model 145.9 flat 152.3 difference -6.4 within 5.0
    FAIL views_flat_func_tick_in_min_SS model 127.8 flat 121.5 difference +6.3 within 5.0
    FAIL views_flat_func_tick_in_max_TT model 278.5 flat 285.0 difference -6.5 within 6.0 (listed exception)

The gaps have two causes, and neither is a derate counted twice.

Derates
~~~~~~~

A model has its delay arcs without the block's derates and its setup and hold
tables with them. An SS model written from constraints without derates had
the same delay arcs (``ahb_hresp`` hold slack 66.8 ps again), while its input
checks moved by 6 to 33 ps. At the top, setting the model instances' derates
to 1.0 raised the ``ahb_hresp`` hold slack to 70.7 ps, which is the chip's 5%
of the 77.3 ps arc, and left ``tick_1us`` and ``core_rst_n`` as they were. The
chip's derate therefore reaches the delay arcs once, as it reaches the flat
block's cells, and does not reach the checks.

Inputs of one gate on one signal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat path from ``ahb_hresetn`` to ``ahb_hresp`` takes 80.4 ps with the
derate, through the hold buffer and the input buffer into one AND-OR gate::

    24.5   69.1 ^ u_cqs0/hold9940/Y (BUFx2_ASAP7_75t_R)
    14.4   83.5 ^ u_cqs0/input43/Y (BUFx6f_ASAP7_75t_SL)
    19.7  103.3 ^ u_cqs0/_6161_/Y (AO32x1_ASAP7_75t_SL)
    20.5  123.8 ^ u_cqs0/output362/Y (BUFx6f_ASAP7_75t_SL)

``input43`` drives both A1 and B1 of ``_6161_``. The model writer's timer
takes the two inputs as switching together and gave the early arc 77.3 ps at
the pin's slew and load, where OpenSTA takes B1 alone (84.6 ps without the
derate). The same holds for ``core_rst_n``, whose path to
``u_bank[7].ctx_result[28]`` reaches A2 and A3 of one ``AO332x1_ASAP7_75t_L``:
the model's setup arc read 321.0 ps against 314.0 ps in the flat block. The
hand-off sessions now time such inputs one by one (Integration notes, section
Timing models). The hold buffer is in both readings and plays no part.

The 850 MHz grade had the same gap on ``core_rst_n`` at TT and FF, listed
before as exceptions of 13 and 11 ps. On its layout of c3ae32f (6_final.def
sha256 bde316e7…) the old models read 12.2 and 10.1 ps less, and the new ones
0.3 ps less.

tick_1us
~~~~~~~~

``tick_1us`` is the one input with a long net inside the block. The model
takes it as a lumped pin of 12 fF, so the top's driver ramps faster into it
than into the extracted net, and the model's arcs, written from a ramp at the
port, then count the wire's delay and slope again. The parts at SS, from the
input delay to the D pin of ``u_age_timer.tick_seen``:

.. list-table::
   :header-rows: 1

   * - part (ps)
     - hold, falling
     - setup, falling
   * - driver, lumped pin in the model
     - 19.7
     - 21.9
   * - driver into the extracted net, flat
     - 25.8
     - 28.8
   * - model writer's path from the lumped ramp (42.9 and 43.2 ps)
     - 175.5
     - 201.2
   * - flat path behind the driver
     - 162.4
     - 182.9
   * - data port's part, model later by
     - 7.0
     - 11.5
   * - clock pin's part, the same mechanism on the clock port net
     - 0.7
     - 4.2
   * - model less flat slack
     - +6.3
     - −7.3

From a 42.9 ps ramp the model writer's early wire gives 72.9 ps of slope at
``input328/A`` where the flat net gives 61.0 ps, and ``input328`` then takes
60.2 ps against 56.3 ps. In setup, 3.7 ps of the data part are the model
writer's late wire delay, 13.8 ps from that ramp against OpenSTA's 10.1 ps,
which does not grow with the ramp. A Liberty pin cannot carry the wire, so
these cases stay in the exceptions table with the data part as the bound, and
the Integration notes give the hold margin that the chip must leave. The
850 MHz grade's net gives 4.1 ps in hold and 7.8 ps in setup at SS, and both
comparisons read within 5 ps (+3.4 and −3.5 ps).

The reference register of the port budgets plays no part in the comparison.
Both readings take the same top constraints, and the arrivals of that
register (252.2 ps early and 291.2 ps late at SS) enter both alike. The
copies' clock pins are themselves port nets, which is the clock part above.

Results
~~~~~~~

Before is the recipe of c3ae32f, after that of this record, both against the
same flat reading. The 850 MHz before figures come from models written with
the joint inputs of the model writer's timer and are judged here against
5 ps, without the bounds that the notes then listed.

.. list-table::
   :header-rows: 1

   * - comparison
     - 1 GHz, before / after (ps)
     - 850 MHz, before / after (ps)
   * - AHB out, hold, SS
     - −7.1 / +0.0
     - +0.0 / +0.0
   * - AHB out, hold, TT
     - −5.3 / +0.1
     - +0.1 / +0.1
   * - AHB out, hold, FF
     - −3.4 / +0.0
     - +0.1 / +0.1
   * - AHB out, setup, SS
     - −2.9 / −0.2
     - −0.2 / −0.2
   * - core reset in, setup, SS
     - −6.4 / −0.1
     - −2.7 / −0.2
   * - core reset in, setup, TT
     - −0.4 / −0.4
     - −12.2 / −0.3
   * - core reset in, setup, FF
     - −0.5 / −0.4
     - −10.1 / −0.3
   * - tick in, setup, SS
     - −7.3 / −7.3 (bound 12)
     - −3.5 / −3.5
   * - tick in, hold, SS
     - +6.3 / +6.3 (bound 7)
     - +3.4 / +3.4
   * - tick in, setup, TT
     - −6.5 / −6.5 (bound 10)
     - −4.0 / −4.0
   * - tick in, hold, TT
     - +5.6 / +5.6 (bound 7)
     - +3.9 / +3.9
   * - shift, tick in, setup, SS
     - −6.4 / −6.4 (bound 12)
     - −3.1 / −3.1
   * - shift, tick in, hold, SS
     - +6.3 / +6.3 (bound 7)
     - +3.4 / +3.4
   * - shift, AHB out, setup, SS
     - −0.5 / −0.5
     - −2.5 / −0.5
   * - credits in, hold, SS
     - +0.1 / +1.1
     - +1.4 / +2.3

Every other comparison moved by 0.6 ps or less, apart from these: at 1 GHz
the AHB outputs' setup at TT and FF (−2.2 and −1.8 ps to −0.2 ps) and the
SQ-head inputs' hold at TT (−1.4 to −0.3 ps), and at both grades the hold of
the credit inputs, and at 850 MHz of the SQ-head inputs too, which the model
now reads about 1 ps more optimistic (up to +2.5 ps). ``make handoff`` then passed at both grades on the layouts of
c3ae32f, with 136 comparisons each, ``check_views`` at SS and FF, and all
three bad-input cases caught, the new one among them::

    FAIL compare_views: .../cases/unknown_grade.rst: exception 'imola_cqs_2ghz, func, SS, tick, in, setup, 12' is not understood

The 850 MHz layout was rebuilt with ``make final`` and timed by sign-off's
timing group alone (8 checks passed) for this comparison. Neither grade had
a whole sign-off run on these layouts here.

Not checked here:

- The data parts of the ``tick_1us`` table were computed by hand, in sessions
  of the model writer's timer and of OpenSTA on these layouts. ``make handoff``
  does not compute them, so a new layout needs them worked out again before
  its bounds are set.
- They hold for the ``BUFx4_ASAP7_75t_R`` of Port budgets. A weaker driver at
  the chip makes the lumped and the extracted readings lie further apart.
- The hold of the completion inputs at 850 MHz reads 3.4 ps more slack in the
  model than flat, at SS and TT, and was not traced.

Sign-off's extraction
---------------------

On the layouts of commit c3ae32f, rebuilt unchanged at 7936a67 (6_final.def
sha256 bde316e7… at 850 MHz and 9f6abf2a… at 1 GHz), the reading against
sign-off still gives the stream inputs more setup slack in the model than at
sign-off. At 1 GHz and SS::

    FIGURE views_slack_completions_in_max_SS 50.5 sign-off 39.1 difference +11.4
    FIGURE views_slack_sq_head_in_max_SS 83.9 sign-off 73.0 difference +10.9
    FIGURE views_slack_credits_in_max_SS 63.0 sign-off 54.8 difference +8.3

Before it extracts, sign-off sets the resistance of the cut layers on the
technology (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6, the
via values of the platform's ``setRC.tcl``), and the technology LEF gives them
none. The flow's SPEF was therefore suspected of lighter vias, but its vias
weigh the same. The router's extraction gives each cut a resistance of its
own, whether the technology carries one or not. At 1 GHz:

.. list-table::
   :header-rows: 1

   * - SPEF
     - resistors of 17.0 to 17.3 ohm
     - ``sqh_data[15]``, ohm / fF
   * - the flow's
     - 77,109
     - 294.5 / 2.14
   * - sign-off's
     - 80,686
     - 296.2 / 2.18
   * - sign-off's extraction without the cut values
     - 1,543
     - 246.3 / 2.18

A final-report hook that set the same values on the technology from
``setRC.tcl`` was tried at 1 GHz and changed nothing. The final report wrote
6_final.spef (d429564a…) and 6_final.odb (359045f9…) byte for byte as before,
the DEF, the netlist and 6_1_fill.odb kept their hashes, and the GDS differed
in its time stamps only. Two extractions of the final database outside the
flow, with and without the values, also gave the same SPEF. The hook was not
kept.

The difference lies in the clock trunk. Its three nets are routed with the
CLK_TRUNK rule (M5 0.12 um, M6 0.16 um), and sign-off's extraction reads them
with about 2.9 times the flow's resistance and 0.55 times its capacitance:

.. list-table::
   :header-rows: 1

   * - net, 1 GHz
     - the flow's SPEF, ohm / fF
     - sign-off's SPEF, ohm / fF
   * - ``clk_trunk_root_out``
     - 1,532 / 50.9
     - 4,433 / 29.5
   * - ``clk_trunk_west_out``
     - 523 / 14.0
     - 1,492 / 7.2
   * - ``clk_trunk_east_out``
     - 468 / 13.0
     - 1,404 / 6.8

Sign-off's clock therefore reaches the reference register later, and every
input budget starts later with it. The worst SQ-head setup path at 1 GHz and
SS (``sqh_data[12]`` to ``u_event_in.head_ready``), timed on sign-off's
database with its constraints and timer at SS and each SPEF in turn:

.. list-table::
   :header-rows: 1

   * - SPEF
     - reference, late arrival from the clock source (ps)
     - data path (ps)
     - capture clock (ps)
     - slack (ps)
   * - the flow's
     - 304.4
     - 278.2
     - 259.1
     - 77.7
   * - sign-off's
     - 308.4
     - 276.9
     - 257.8
     - 73.1
   * - the flow's, with sign-off's three trunk nets
     - 308.8
     - 278.2
     - 259.5
     - 73.8

The worst setup slack of each stream input in the same sessions, against the
difference that the reading reports:

.. list-table::
   :header-rows: 1

   * - input, SS
     - the flow's SPEF (ps)
     - sign-off's SPEF (ps)
     - the flow's, sign-off's trunk (ps)
     - sign-off's, without cut values (ps)
     - reading, model less sign-off (ps)
   * - completions, 1 GHz
     - 44.0
     - 39.1
     - 41.0
     - 47.4
     - +11.4
   * - SQ-head, 1 GHz
     - 77.7
     - 73.1
     - 73.8
     - 80.3
     - +10.9
   * - credits, 1 GHz
     - 56.7
     - 54.8
     - 56.0
     - 58.4
     - +8.3
   * - completions, 850 MHz
     - 94.6
     - 92.1
     - 90.3
     - 93.1
     - +6.4
   * - SQ-head, 850 MHz
     - 88.7
     - 84.4
     - 83.5
     - 89.7
     - +8.1
   * - credits, 850 MHz
     - 123.6
     - 118.1
     - 118.4
     - 122.2
     - +9.2

The extraction thus accounts for 1.9 to 5.5 ps of each difference, and with
sign-off's trunk nets alone the flow's SPEF comes within 1.9 ps of sign-off's
figure in every row. The rest lies between the models' reading and a flat
reading of the same SPEF. The reading counts the budgets from 291.2 ps at
1 GHz, the late arrival of the views' reference register in the model
sessions, where sign-off's way picks another register on the flow's SPEF,
296.8 ps from the clock pin.

``make handoff`` passed at both grades on these layouts (136 comparisons
each, ``check_views`` at SS and FF), against sign-off's timing group on the
same DEFs (8 of 8 checks passed at each grade). The SPEF did not change, so
the ``tick_1us`` bounds of the Integration notes stand as derived.

Not traced here:

- Which extraction of the wide trunk wires is the right one. Their
  resistances differ by a factor of 2.5 to 3.0 on the three nets at both
  grades.
- The reference-arrival part of the differences above.
- The scan outputs at 850 MHz read 16.4 ps less setup slack in the model than
  at sign-off at SS, and ``core_rst_n`` at 850 MHz and FF 43.9 ps less.
