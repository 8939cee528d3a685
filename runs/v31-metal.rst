Release 3.1: a disable on the protection path sends a command, in metal alone
=============================================================================

Release 3.1 fixes review entry N8 in the metal layers of release 3.0's routed
database, with 11 of its spare cells: a write that clears ``enable`` while a
group is on the protection path sends a protection command to the working
member of the written word with reason 3, and ``id`` reads version 3. The runs
below are r100 to r108 of ``runs/runs.csv``. The specification's section
*Release 3.1* holds the change, the estimate and the goals, written before
the first run, and the three forms of the ``id`` term that were routed.

Runs
----

========  ====================================================================
run       what it decided
========  ====================================================================
r100      first sign-off of release 3.1, in the working checkout, with an
          inverter and an aoi21 for the ``id`` term: 30 checks passed, DRC,
          LVS and faults (17 of 17) among them; parasitics failed on
          ``_15092_``, ``_15828_`` and ``net2697``, whose branches touched
          their kept wire through patches alone, which extraction does not
          join, and the record had no row yet
r101      ``make signoff`` from a clean clone of 05a3a61, four releases side
          by side: the kernel stopped release 2.1's run when memory ran out,
          and releases 2.0 and 3.0 were stopped by hand; release 3.1, with
          each branch joined by a segment, passed 30 checks, DRC and LVS
          among them, and failed the setup goal: +1.406 ns against +1.420 ns
r102      a mux2 for the ``id`` term (parasitics, slack, electrical, frozen,
          routing, antenna and goals alone): +1.313 ns
r103      an inverter and a nor2_2 for the ``id`` term, and the term on the
          ``write_command`` mux in place of the tie-high (the same checks
          but goals): +1.542 ns, 24 nets rerouted, all six passed
r104-107  ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
          84e4f43 with an empty build folder, three releases at a time:
          releases 2.0, 2.1, 3.0 and 3.1, all SIGNOFF PASS
r108      ``signoff run signoff/congo_fpe_v31.toml --release`` on r107's
          result, at e51f1de with the record committed
========  ====================================================================

The run in the working checkout that was to follow r100 was stopped by the
same shortage of memory as r101 and left no result. ``make signoff`` now
signs off at most three releases at a time.

Releases 2.0, 2.1 and 3.0 (r104 to r106) rebuilt their routed DEFs byte for
byte as r95 to r97 built them, and gave their figures: setup +0.234, +0.217
and +1.544 ns, hold +0.077, +0.079 and +0.072 ns, 77.16, 77.18 and 78.95 mW,
with 30, 31 and 30 checks passed and every project check passed (8, 8 and
13 run).

The change
----------

``make v31-metal`` applied ``eco/v31/metal.tcl`` (35 pin moves) to release
3.0's routed database in 47 s (r107's build):

.. code-block:: text

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   lines_outside_nets_differing 0
   nets_changed 24
   nets_rerouted 24
   held_layers Via4 Metal5 TopVia1 TopMetal1
   nets_with_held_layers_changed 0
   route_violations_scratch 2
   drc_design 0
   antenna_design 0
   database_nets_differing 0

The 24 nets gained 1,518.5 um of wire and lost 382.8 um. Twelve were routed
whole: the eleven new nets and the tie ``spare_65_low_1``, whose strap ran on
over the pins that left it. The two violations of the scratch route are pads
of held wiring beside pins that the scratch design disconnects; the router's
check of the spliced layout, which the stage gates on, found none.

Estimate against result
-----------------------

Slack at the slow corner, worst path through each changed net on sign-off's
parasitics (``make v31-paths``, r106 and r107), against the estimate of the
specification, which was made for the first form of the ``id`` term:

=====================================  ========  ==========  ==========
path                                   r106      estimate    r107
=====================================  ========  ==========  ==========
old D to ``write_command``             +4.252    +3.80       +3.921
old D to ``write_reason[0]``           +4.420    +4.07       +4.153
old D to ``write_reason[1]``           +5.453    +5.11       +4.845
the disable term to the three D        (new)     +3.4        +4.985
``_15828_`` to ``second_data[8]``      +2.177    +1.44       +1.566
the ``id`` term to ``second_data[8]``  (new)     +1.58       +2.716
worst through ``net3784``              +1.566    +1.54       +1.553
worst through ``net13210``             +1.880    +1.84       +1.788
worst through ``_10140_``              +4.103    about 4.08  +3.833
worst through ``net2697``              +3.278    about 3.26  +3.060
worst through ``cfg_held_data[36]``    +5.234    about 5.21  +5.045
nets rerouted                          (0)       24          24
=====================================  ========  ==========  ==========

The paths into the protection flops have 3.8 ns or more. The taps on
``_10140_``, ``net2697`` and ``cfg_held_data[36]`` cost their other paths
0.19 to 0.27 ns, where the estimate allowed a few tens of ps: the branches are
150 to 175 um of wire on inverters and a flop of the smallest drive. The
first form of the ``id`` term missed its estimate by 34 ps (r101); the form
signed off passes the ``ais_div`` term at +1.566 ns, above the estimate.

The estimate held that hold only gains. Two endpoints lost: the disable
term's paths into ``write_reason[1]`` and ``write_command`` have +0.305 and
+0.329 ns at the fast corner, against +0.310 and +0.376 ns through the old D
pins of r106. The worst hold of the design stays +0.072 ns, a spare flop's
chain hop.

Endpoint groups against release 3.0
-----------------------------------

Worst setup slack of each endpoint group at the slow corner on sign-off's
timing (``make spare-delay``), release 3.0 (r106, whose routed DEF is r97's)
and release 3.1 (r107); every group without a change of more than 3 ps is
left out:

===========================  =========  =========  ========
group                        endpoints  r106 (ns)  r107 (ns)
===========================  =========  =========  ========
``u_cfg``                    1297       +1.544     +1.542
``u_prot``                   3742       +1.710     +1.711
``u_walker``                 3324       +1.822     +1.824
``output ports``             158        +2.100     +2.098
===========================  =========  =========  ========

The worst path of ``u_cfg`` in both is ``pstate[0]`` to ``second_data[15]``,
which the change does not touch; it moved by 2 ps with the coupling of the
new wires. ``second_data[8]``, whose last nand3 took the ``id`` term, went
from +1.566 to +1.554 ns on its unchanged input C.

Before and after
----------------

=================================  ==================  ==================
figure                             release 3.0 (r106)  release 3.1 (r107)
=================================  ==================  ==================
checks passed                      30                  31 (frozen too)
setup, slow corner                 +1.544 ns           +1.542 ns
hold, fast corner                  +0.072 ns           +0.072 ns
power, MBIST window                78.947 mW           78.948 mW
IR drop at peak, VDD and VSS       0.452%, 0.425%      0.452%, 0.425%
first supply EM limit              157.3 mW            157.3 mW
signal wire length                 3,204,360 um        3,205,490 um
signal nets                        40,840              40,851
timed endpoints                    95,986              95,986
cells                              40,627              40,627, the same
cell area                          787,402 um2         787,402 um2
DRC, LVS, antenna                  clean               clean
spare cells used                   0                   11
project checks                     13 run, all passed  16 run, all passed
=================================  ==================  ==================

Masks
-----

Release 3.1's GDS against release 3.0's, layer by layer (``make v31-masks``,
r107): six masks change, and every base layer, Metal1, Via4, Metal5, TopVia1
and TopMetal1 and every pin and text layer are unchanged::

    Metal1.drawing       8/0     25457524       25457536      same geometry  24                0.000
    Metal2.drawing       10/0    11873010       11873056      yes            164               21.763
    Via1.drawing         19/0    9357257        9357269       yes            24                0.693
    Via2.drawing         29/0    4342234        4342253       yes            61                2.164
    Metal3.drawing       30/0    4690546        4690646       yes            184               199.500
    Via3.drawing         49/0    2273121        2273156       yes            37                1.336
    Metal4.drawing       50/0    440918         440972        yes            58                154.642
         34 layers, changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
    PASS masks: 6 layers changed, none of them held

Metal1's 24 differing shapes are the Metal1 pads of new and removed vias,
which fall on existing Metal1; its geometry, and so its mask, is the same.

Pictures
--------

.. image:: ../doc/layout_v31_spare_65.png
   :width: 400
   :alt: the area of spare_65 with the used cells boxed and the new wires in red

.. image:: ../doc/layout_v31_spare_35.png
   :width: 300
   :alt: the area of spare_35 with the used cells boxed and the new wires in red

The areas of the two modules on r107's layout (``make v31-image``): the used
spare cells boxed in white, the wires that the change added in red and those
it removed in blue, over Metal1 to Metal4 dimmed. Around ``spare_65`` the
disable term's branches come from the update logic to the east and the flops
sit just west of the module; around ``spare_35`` the ``ais_div`` term runs 126
um down from ``_37051_`` and back to ``_37057_``.

Report excerpts
---------------

Release 3.1's sign-off (r107)::

    PASS  frozen       10 of 10 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       17 of 17 items passed
    SIGNOFF PASS congo_fpe_v31: 31 passed; not applicable: rebuilt, levels, record

Its frozen and goals items::

    base_layers: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; ports: 0 changes;
    clock_tree: 0 changes; layer/Via4: 0 changes; layer/Metal5: 0 changes; layer/TopVia1: 0 changes;
    layer/TopMetal1: 0 changes
    cells_added: 0 (at most 0); cells_removed: 0 (at most 0); cells_resized: 0 (at most 0);
    cells_moved: 0 (at most 0); nets_rerouted: 24 (at most 24); setup_slack_ns: 1.5423 (at least 1.42);
    hold_slack_ns: 0.071689 (at least 0.052)

Its project checks::

    scan shift: PASS, 8 chains, 1330 shift cycles at 40.0 ns
    xsim: PASS, RTL and routed netlist
    PASS supply em: every grid segment and via array under its limit up to the design point
    handoff check: all 16 groups passed
    PASS spare list: 68 modules of 19 cells, 1292 cells with their masters and places as in the layout, 11 of them marked used as the used list gives them, of 184115 components
    spare check: all 6 groups passed, 68 modules, 11 cells used: spare_35_inv_0, spare_35_inv_1, spare_35_nand2_0, spare_35_nor2_0, spare_65_inv_0, spare_65_inv_1, spare_65_mux2_0, spare_65_nand2_0, spare_65_nor2_0, spare_65_nor2_1, spare_65_oai21_0
    scan capture: PASS, 136 spare flops load 0, 3090 shift cycles at 40.0 ns with one capture
    PASS masks: 6 layers changed, none of them held
    v31-change-equiv-fails: PASS, release 3.0's netlist differs from release 3.1's RTL, as planned
    v31-estimate-fails: PASS, a tap on _03782_ (fanout 8) is refused, as planned
    v31-metal-fails: PASS, a moved cell, a neighbour's wire, a Metal5 wire and a branch joined by a patch alone are refused, as planned
    own checks: 16 run, failed: none

The whole ``make signoff`` took 94 minutes 20 seconds, the release run of
r108 running beside it for its last 13 minutes. The fails cases of the spare
check with used cells, the capture, the abstract held equal, the spare list
and the masks were run once more in the working checkout at 18e483d, after
r107 (``make v31-checks-fails``, 1 minute 38 seconds)::

    v31-checks-fails: 5 run, failed: none

The release run (r108)::

    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS congo_fpe_v31: 32 passed; not applicable: rebuilt, levels
