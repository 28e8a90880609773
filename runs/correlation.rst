.. ============================================================================
.. correlation.rst: global-route estimate against extracted setup
.. ============================================================================

Setup Correlation of Global Route and Extraction
================================================

1. Gap in release 1.1
---------------------

In run ``signoff_seventh`` the global-route stage ended with +10.3 ps of
setup slack at SS on ``5_1_grt.odb``, at the global router's estimate with
the platform's layer RC. The same cells after the detailed router
(``5_2_drt.odb``), with OpenRCX parasitics from the platform's rules, read
-89.0 ps. The post-route stage closed the 99 ps by moving 669 cells to a
faster threshold voltage, and the sign-off read +16.9 ps.

The slack of both databases at each stage is listed below. The figures come
from the stage logs of run ``signoff_seventh`` and were read again by
``scripts/correlation.tcl``, which gave the same values.

.. list-table:: Setup and hold at the global route and after the router (ps)
   :header-rows: 1

   * - Release, database
     - Parasitics
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
   * - 1.1, ``5_1_grt.odb``
     - global-route estimate
     - +10.3
     - 0.0
     - +22.0
   * - 1.1, ``5_2_drt.odb``
     - extracted (``5_2_eco_before.spef``)
     - -89.0
     - -2967.7
     - +9.7
   * - 1.2, ``5_1_grt.odb``
     - global-route estimate, layer capacitance of section 6
     - -46.3
     - -120.9
     - +22.0
   * - 1.2, ``5_2_drt.odb``
     - extracted (``5_2_eco_before.spef``)
     - -33.5
     - -175.2
     - +12.0

2. Method
---------

``scripts/correlation.tcl`` runs in two OpenROAD sessions that share one
output folder. The routed session reads the routed database, its SPEF for
each corner and the flow's own ``5_1_grt.sdc``, and picks the 20 worst
setup endpoints at SS. The estimate session reads ``5_1_grt.odb``, sources
``flow/grt.tcl`` as the post-route stage does, and runs
``estimate_parasitics -global_routing``. It then times every path again
through exactly the same pins and transitions. Each stage is compared by
cell delay, wire delay (driver pin to load pin), load slew and the
driver's load capacitance, and each path by its clock arrivals at launch
and capture. The routed session also reads the SPEF net by net and decodes
every routed wire, and it fits capacitance and resistance per um of each
layer (and per cut) by least squares over the 58,626 signal nets and,
apart, the 490 clock nets.

The constraints are those that the flow reads, with every mode timed
together, so the slack matches the stage logs rather than the sign-off's
``func`` mode. The sessions were run as follows, with the results folder of
the build of run ``signoff_seventh`` given as ``RESULTS_DIR``::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=$WORK FLOW_VARIANT=base \
      NUM_CORES=2 RESULTS_DIR=$RESULTS run RUN_SCRIPT=$PWD/scripts/correlation.tcl \
      RUN_LOG_NAME_STEM=correlation_routed CORR_PASS=routed CORR_ROUTED_DB=5_2_drt.odb \
      CORR_SPEF=5_2_eco_before.spef CORR_PATHS=20 CORR_OUT=$OUT
    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=$WORK FLOW_VARIANT=base \
      NUM_CORES=2 RESULTS_DIR=$RESULTS run RUN_SCRIPT=$PWD/scripts/correlation.tcl \
      RUN_LOG_NAME_STEM=correlation_estimate CORR_PASS=estimate CORR_GRT_DB=5_1_grt.odb \
      CORR_OUT=$OUT

The two sessions printed these lines first::

    CORR routed    slow setup WNS    -89.0 ps  TNS    -2967.7 ps  hold WNS     35.6 ps
    CORR routed    fast setup WNS    219.4 ps  TNS        0.0 ps  hold WNS      9.7 ps
    CORR estimate  slow setup WNS     10.3 ps  TNS        0.0 ps  hold WNS     38.3 ps
    CORR estimate  fast setup WNS    212.7 ps  TNS        0.0 ps  hold WNS     22.0 ps

The estimate session stops if the routed session's files are missing, as
seen once with an empty output folder, and if the estimate's path takes
other pins.

3. Stage-by-stage breakdown
---------------------------

Of the 20 endpoints, 15 are write pins of the four context banks that
lane 2 writes (bank [2][0] to [2][3]), and 5 are registers of the context
unit. The mean of the 20 paths is listed below.

.. list-table:: Mean of the 20 worst endpoints at SS, run ``signoff_seventh`` (ps, fF)
   :header-rows: 1

   * - Quantity
     - Estimate
     - Extracted
     - Difference
   * - Slack
     - +27.5
     - -66.0
     - -93.5
   * - Cell delay, data path
     - 737.5
     - 807.8
     - +70.3
   * - Wire delay, data path
     - 50.0
     - 67.9
     - +17.9
   * - Launch clock arrival
     - 239.8
     - 241.3
     - +1.5
   * - Capture clock arrival
     - 199.8
     - 196.3
     - -3.5
   * - Clock reconvergence pessimism
     - 14.0
     - 13.7
     - -0.2
   * - Load capacitance, data stages
     - 113.7
     - 130.9
     - +17.2
   * - Load capacitance, clock stages
     - 236.1
     - 240.1
     - +4.0

The worst path runs from ``u_context.s3_prior[4]`` to ``wdata_in[49]`` of
bank [2][0] and reads +10.7 ps at the estimate and -89.0 ps extracted. Its
cell delay grows by 77.1 ps and its wire delay by 14.4 ps. The stages that
lose most are listed below.

.. list-table:: Stages of the worst path, estimate against extracted
   :header-rows: 1

   * - Driver
     - Cell delay (ps)
     - Wire delay (ps)
     - Load slew (ps)
     - Load (fF)
   * - ``u_context._44852_/Y``
     - 102.0 / 132.8
     - 3.9 / 6.4
     - 131.2 / 168.6
     - 9.96 / 13.57
   * - ``u_context._44555_/Y``
     - 79.8 / 93.6
     - 1.2 / 1.9
     - 100.4 / 130.1
     - 6.27 / 8.20
   * - ``u_context._44851_/Y``
     - 83.4 / 93.5
     - 9.0 / 12.5
     - 128.4 / 158.5
     - 15.42 / 19.02
   * - ``place10282/Y``
     - 62.1 / 60.2
     - 10.3 / 15.6
     - 87.7 / 100.6
     - 29.16 / 31.97

4. Layers
---------

The extraction's RC per um, fitted over every routed signal net, is listed
below against the platform's layer RC. The last column gives the routed
length of every signal net over its global-route guide length (a guide's
long side less one 0.57 um gcell).

.. list-table:: Layer RC of signal nets, platform against fitted extraction
   :header-rows: 1

   * - Layer
     - Ohm/um, platform
     - Ohm/um, extracted
     - fF/um, platform
     - fF/um, extracted
     - Routed / guide
   * - M2
     - 46.2
     - 29.2
     - 0.1845
     - 0.1934
     - 0.81
   * - M3
     - 36.3
     - 31.2
     - 0.1540
     - 0.1665
     - 1.04
   * - M4
     - 20.3
     - 17.9
     - 0.1894
     - 0.2075
     - 1.18
   * - M5
     - 19.3
     - 19.1
     - 0.1716
     - 0.1871
     - 1.02
   * - M6
     - 11.9
     - 11.9
     - 0.1761
     - 0.2113
     - 0.98
   * - M7
     - 12.5
     - 12.6
     - 0.1470
     - 0.2005
     - 0.98

The fitted cuts lie within 2 ohm of the platform's 17.2, 11.8 and 8.2 ohm,
except V6 (6.2 ohm against 8.2). Over every signal net the estimate
carries 0.1708 fF per um of guide, and the extraction 0.1891.

The 79 data nets of the 20 paths hold 2,683 um of guides and 2,725 um of
routed wire. Routing moved length from M6 and M7 down to M3, M4 and M5
(each 18 to 22% over its guides). Their extracted wire capacitance is
598.8 fF, of which 400.2 fF is coupling. The platform's layer RC on their
guides gives 457.7 fF, and the fitted RC on their routed wires gives
547.9 fF. Their resistance is 48.2 kohm at the estimate and 45.2 kohm
extracted.

5. Cause
--------

The gap is wire capacitance. The platform's capacitance per um lies under
the extraction on every routing layer, by 5% on M2 up to 36% on M7, and by
11% over the design. The critical nets run through the dense channels of
the context array, where two thirds of their capacitance is coupling, and
their extracted capacitance is 31% over the platform's layer RC on their
guides. With the small
drivers of these paths, the extra 17 fF per path raised the slews, and
cell delay grew by 70 ps per path, about four times as much as wire delay.

Resistance and vias are not the cause: the extraction reads less
resistance than the estimate on M2 and about the same elsewhere. Detours
add only 2% of length, although they shift wires onto M3 to M5. The clock
estimate moves launch and capture by a few ps and accounts for 5 ps of the
93.5 ps.

6. Correction
-------------

The layer RC below is the fitted extraction multiplied by each layer's
routed-over-guide length, so that an average net's estimate on its guides
matches its extraction. Resistance is left at the platform's values, which
are higher than the extraction's on M2. The lines follow
``set_wire_rc -clock -layer M5`` in ``flow/grt.tcl``, so the clock's wire
setting is unchanged::

    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.934E-01
    set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.727E-01
    set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.447E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.915E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.113E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.005E-01

The estimate session was run again with ``CORR_RC_TCL`` naming a file that
holds these lines and with two other candidates. The figures are listed
below, all on ``5_1_grt.odb`` of run ``signoff_seventh``.

.. list-table:: Estimate of ``5_1_grt.odb`` by layer RC, against -89.0 ps extracted (ps)
   :header-rows: 1

   * - Layer RC
     - Setup WNS, SS
     - Worst path
     - Mean of 20 paths
     - Mean gap
   * - Platform
     - +10.3
     - +10.7
     - +27.5
     - 93.5
   * - Fitted per um of routed wire
     - -51.2
     - -51.2
     - -30.4
     - 35.6
   * - Fitted per um of guide, the lines above
     - -59.5
     - -59.5
     - -37.4
     - 28.6
   * - Per um of guide on M2 to M4 and M6 only
     - -37.1
     - -37.1
     - -16.5
     - 49.5
   * - Extracted
     - -89.0
     - -89.0
     - -66.0
     - 0

With the proposed lines the mean gap falls from 93.5 to 28.6 ps. Cell delay
then differs by 13.6 ps and wire delay by 11.9 ps. The remainder is the
coupling of the dense channels, which one capacitance per layer cannot
follow. Hold at FF reads +20.5 ps in place of +22.0 ps.

Note that the clock nets get the same layer RC, although their spacing rule
gives them less capacitance (0.143 fF/um on M5 and 0.140 on M7 in the
clock fit). Their estimated load grows by 30 fF per path and both clock
arrivals move 13 to 16 ps later. These shifts cancel on the 20 paths, but
hold repair at the global route could see the later arrivals.

The placement estimates of ``flow/cts.tcl`` and ``flow/post_cts.tcl`` do
not use the layer RC for signal nets. The design-wide ratio of 1.107 would
make their signal wire ``set_wire_rc -signal -resistance 3.23151E-02
-capacitance 1.919E-01``, placed after ``set_wire_rc -clock -layer M5`` so
the tree keeps its own setting.

7. Release 1.2
--------------

The correction went into ``flow/grt.tcl`` and was first used in run
``signoff_eighth``, on the placement with the spare islands. The repair at
the global route then saw paths that it could not close in full: it
reached +9.7 ps before its hold repair and the incremental route of its
changes, after which the estimate read -46.3 ps (three endpoints, all
``u_context.s2_sum``). The router's database, extracted, read -33.5 ps, so
the estimate now lies 12.8 ps on the safe side, where release 1.1's lay
99.3 ps on the other. ``make correlation`` on the run's databases gave the
mean of its 20 worst endpoints below::

    CORR estimate  mean slack          17.4      -6.9     -24.3
    CORR estimate  mean cell          771.8     783.7      11.9
    CORR estimate  mean wire           34.7      45.4      10.8
    CORR estimate  mean launch        285.2     270.2     -15.1
    CORR estimate  mean capture       234.3     218.8     -15.5
    CORR estimate  mean data_cap       91.6      95.8       4.2
    CORR estimate  mean clock_cap     318.1     283.0     -35.1

The data paths now differ by 12 ps of cell delay and 11 ps of wire delay,
against 70 and 18 ps in release 1.1. The clock estimate is 15 ps late at
both ends, as section 6 expected from the clock nets' wider spacing, and
the two cancel. The post-route swap to a faster threshold voltage needed
174 cells on the router's database of the first pass, against 669 in
release 1.1.

.. list-table:: Gap between global route and extraction, setup WNS at SS (ps)
   :header-rows: 1

   * - Release
     - Global route
     - Extracted
     - Gap
     - Cells swapped after routing
   * - 1.1 (``signoff_seventh``)
     - +10.3
     - -89.0
     - 99.3
     - 669
   * - 1.2 (``signoff_eighth``)
     - -46.3
     - -33.5
     - -12.8
     - 174 (first pass)

8. Not checked
--------------

The two figures of release 1.2 come from a different placement (with the
spare islands), so they do not isolate the correction. The
placement-estimate line for the tree stages was derived but neither
measured nor applied. Only setup at SS on the 20 worst endpoints was
compared. The comparison was made against OpenRCX with the platform's
rules, not against the sign-off's own extraction.
