==================================
Correlation record: saddleback-bac
==================================

The layout stages of ``bac`` time the block before detailed routing on estimated wire parasitics, built from a resistance and capacitance per micron for each metal layer. Sign-off times the routed block on parasitics that OpenRCX extracts with the platform's extraction rules. This record compares the two on the routed block and derives from the comparison the setup and hold margin with which each stage repairs timing. The requirements set two bounds, which ``tests/check_correlation.tcl`` checks:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Bound
   * - Pre-route R and C per um against extraction, each layer M2 to M7
     - within 10%
   * - Worst setup slack after global routing against sign-off's
     - within 25 ps

Every figure below comes from the database of run route-1 (netlist of commit feb49d4, layout stages and kit generator of commit 4e885c5) and the sign-off timing of run signoff-1 on it, unless a row says otherwise. Slack is in ps, setup at SS and hold at FF.

Layer RC
========

Derivation
----------

``flow/kit/kit.tcl`` writes ``build/kit/rc.tcl`` from the installed kit when the kit is built. For each layer from M1 to M9 it reads the default width and the track pitch from the technology LEF and takes the tables of the extraction rules for a wire of that width with wires on both neighbouring layers (``OVER n-1 UNDER n+1``, ``UNDER 2`` for M1). Resistance is the rules' resistance per micron. Capacitance is twice the coupling and fringe capacitance of one side, averaged over the distance to the next wire on that side. That wire lies on the first track beside it with probability 0.4, on the second with probability 0.4 x 0.6, and so on, and beyond the last row of the table the wire has no neighbour. Via resistances are the platform's. The generator stops and writes nothing when the rules lack a layer's table, when a table's width differs from the LEF's, or when the liberty units are not kohm and fF.

For M2 to M7 the flow takes measured values instead, stated by the block in ``blocks/bac/rc_calibration.tcl`` (section `Estimate from the measurement`_), and keeps this model for M1, M8 and M9 and for every layer's resistance. The generator takes a calibrated figure only while the kit's rules for that layer are those it was measured against (the model's estimate and a CRC-32 of the layer's capacitance tables), and stops otherwise; a block without the file gets this model on every layer. The rest of this section describes the model with which route-1 to release-3 were built.

The probability stands for the track use around a routed signal wire. Route-1 uses 10.9% (M2) to 31.6% (M3) of the core's tracks for signal wires, counted over the whole core with the macros, and the rails on M2 and the grid's straps on M5 to M7 take more. Wires also gather where other wires are, so the tracks beside a wire are taken more often than the layer's average. A probability of 0.4 brought every layer of route-1 within 6.2% of extraction. The first version of the generator, which route-1 was built with, placed the neighbours one pitch away, edge to edge, and came out 3.7 to 14.1% low in capacitance.

Result
------

The extracted values come from a least-squares fit of each signal net's total resistance to its routed length on each layer and its via count per cut, and of its total capacitance to its length on each layer, over 48,257 signal nets. The fit explains 100.00% of the spread of net resistance and 99.19% of net capacitance, and its standard error is at most 0.6% on any layer. Clock nets with the tree's non-default rule are left out, because their double spacing is not the signal estimate's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch (um)
     - Signal wire (um)
     - R estimate (ohm/um)
     - R extracted
     - C estimate (fF/um)
     - C extracted
     - C difference
     - C difference, first generator
   * - M2
     - 0.018, 0.036
     - 62,387
     - 29.71
     - 29.76
     - 0.1769
     - 0.1862
     - -5.0%
     - -12.4%
   * - M3
     - 0.018, 0.036
     - 180,590
     - 31.29
     - 31.29
     - 0.1848
     - 0.1880
     - -1.7%
     - -14.0%
   * - M4
     - 0.024, 0.048
     - 58,443
     - 18.04
     - 18.01
     - 0.2061
     - 0.2055
     - +0.3%
     - -9.6%
   * - M5
     - 0.024, 0.048
     - 77,867
     - 18.99
     - 18.98
     - 0.2005
     - 0.2016
     - -0.5%
     - -9.3%
   * - M6
     - 0.032, 0.064
     - 65,883
     - 11.88
     - 11.87
     - 0.1902
     - 0.1814
     - +4.9%
     - -3.7%
   * - M7
     - 0.032, 0.064
     - 16,270
     - 12.51
     - 12.51
     - 0.2019
     - 0.2152
     - -6.2%
     - -14.1%

Resistance agrees within 0.2% on every layer for both versions of the generator, since the rules give one resistance per layer whatever the spacing. The platform's own fitted values, which the kit restated before, were 55% (M2), 16% (M3) and 13% (M4) above route-1's extraction in resistance. The fitted via resistances are 17.5 to 17.8 ohm (V1 to V3), 12.3 ohm (V4, V5) and 8.6 ohm (V6), 2 to 5% above the platform's values that the kit keeps.

M1, M8 and M9 carry no signal wire in this block, so their values are derived in the same way but not measured. M8 and M9 get a resistance only because the flow's drop analysis stops without one, and the derived 8.45 and 8.89 ohm/um equal the values that the sign-off tool's notes give for these layers (``signoff help closing``, section asap7). The kit has one set of extraction rules, so the same values serve every corner.

The placement estimate takes the mean of M2 to M5 for every signal wire, 24.51 ohm/um and 0.1921 fF/um. The routed mix of M2 to M7 in route-1, weighted by length, is 23.89 ohm/um and 0.1923 fF/um. Clock wires are estimated on M5.

Before route-1 existed, the generator was checked on the platform's small sample design, routed twice by the stock flow. Its lower layers carry 16 to 22% of their tracks, under 1 um of wire per net on each layer, and almost nothing above M4. There the one-pitch rule came within 10% on M2 and M3 in the second routing (-4.8% and +7.2%) and missed M3 by 0.1 point in the first (+0.5% and +10.1%), while the present rule reads +3.3% to +9.0% on M2 and +22.6% to +25.8% on M3. Neither rule fits its M4, about 100 um in pieces of 1 um whose extracted capacitance moved from 0.150 to 0.131 fF/um between the two routings. A block of that density would need a lower probability, so the value 0.4 holds for blocks built like this one.

First run built with the present generator
------------------------------------------

Run route-2 is the first routed block whose stages estimated wires with the present generator. The same fit over its 48,822 signal nets (``tests/check_correlation.tcl`` on ``5_2_route.odb``, before the ECO) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (um)
     - R difference
     - C estimate (fF/um)
     - C extracted
     - C difference
   * - M2
     - 64,087
     - -0.1%
     - 0.1769
     - 0.1862
     - -5.0%
   * - M3
     - 184,276
     - +0.0%
     - 0.1848
     - 0.1878
     - -1.6%
   * - M4
     - 60,008
     - +0.2%
     - 0.2061
     - 0.2044
     - +0.9%
   * - M5
     - 78,353
     - +0.0%
     - 0.2005
     - 0.2012
     - -0.3%
   * - M6
     - 63,274
     - +0.1%
     - 0.1902
     - 0.1796
     - +5.9%
   * - M7
     - 16,108
     - +0.0%
     - 0.2019
     - 0.2152
     - -6.2%

Every layer is within 10%. The routed mix of M2 to M7 is 24.01 ohm/um and 0.1918 fF/um against the placement estimate's 24.51 and 0.1921. The check failed as a whole on that run, correctly, because no sign-off report of route-2 existed to compare slack with.

Route-3 after its ECO
---------------------

``tests/check_correlation.tcl`` on the final database of route-3, against the reports of the partial sign-off run signoff-3, misses one layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (um)
     - R difference
     - C estimate (fF/um)
     - C extracted
     - C difference
   * - M2
     - 65,151
     - -0.1%
     - 0.1769
     - 0.1872
     - -5.5%
   * - M3
     - 201,887
     - +0.0%
     - 0.1848
     - 0.1876
     - -1.5%
   * - M4
     - 62,926
     - +0.1%
     - 0.2061
     - 0.2307
     - -10.6% (miss)
   * - M5
     - 106,646
     - +0.0%
     - 0.2005
     - 0.2040
     - -1.7%
   * - M6
     - 52,831
     - +0.1%
     - 0.1902
     - 0.1767
     - +7.6%
   * - M7
     - 14,260
     - +0.0%
     - 0.2019
     - 0.1990
     - +1.4%

M4 carries about as much signal wire as in route-2 (62,926 against 60,008 um), but its fitted extracted capacitance rose from 0.2044 to 0.2307 fF/um, so its wires have close neighbours more often than the track-use probability of 0.4 assumes. Why M4 changed between the two runs was not traced. The routed mix of M2 to M7 is 24.26 ohm/um and 0.1956 fF/um against the placement estimate's 24.51 and 0.1921 (+1.0% and -1.8%), so the estimate of a typical wire stays within 2%. The generator was not changed on the strength of one run. The slack bound passes on this run: global route +0.1 ps against sign-off's -22.7 ps, 22.9 ps apart.

Release-2
---------

``tests/check_correlation.tcl`` on the final database of release-2 (after its ECO), against that run's sign-off reports, misses the same layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (um)
     - R difference
     - C estimate (fF/um)
     - C extracted
     - C difference
   * - M2
     - 65,431
     - -0.1%
     - 0.1769
     - 0.1874
     - -5.6%
   * - M3
     - 202,352
     - +0.0%
     - 0.1848
     - 0.1879
     - -1.6%
   * - M4
     - 62,755
     - +0.1%
     - 0.2061
     - 0.2308
     - -10.7% (miss)
   * - M5
     - 106,582
     - +0.0%
     - 0.2005
     - 0.2041
     - -1.7%
   * - M6
     - 52,626
     - +0.1%
     - 0.1902
     - 0.1760
     - +8.1%
   * - M7
     - 13,705
     - +0.0%
     - 0.2019
     - 0.2028
     - -0.5%

The routed mix of M2 to M7 is 24.29 ohm/um and 0.1958 fF/um against the placement estimate's 24.51 and 0.1921 (+0.9% and -1.9%). The slack bound passes: global route +0.1 ps against sign-off's +0.9 ps, 0.7 ps apart.

Release-3
---------

Release-3, the clean run of release 1.0 at commit 6f13cc0, repeated release-2's databases exactly. ``tests/check_correlation.tcl`` in its ``make signoff`` printed the table above to the last digit (48,054 signal nets, M4 capacitance -10.7%, a miss; every other layer within 8.1%) and the same slack comparison: global route +0.1 ps, sign-off +0.9 ps, 0.7 ps apart. Before the ECO the extracted block read -33.29 ps, 33.4 ps from global route, as in route-3 and release-2.

The M4 miss, probed
-------------------

``tests/probes/layer_c_probe.tcl`` and ``layer_c_probe.py`` repeat the check's capacitance fit and fit variants of it that add one term each, on route-2's routed database before its ECO (``5_2_route.odb`` with the flow's SPEF of it) and on release-2's final database (with the check's SPEF of it). They measure only and decide nothing. Fitted M4 capacitance, fF/um:

.. list-table::
   :header-rows: 1

   * - Fit
     - Route-2
     - Release-2
   * - Length per layer (the check's fit)
     - 0.2044
     - 0.2308
   * - Plus the count of cuts of each via layer
     - 0.1825
     - 0.2056
   * - Plus the count of M4 segments
     - 0.1847
     - 0.2085
   * - M4 of nets on a macro pin, other M4
     - 0.1986, 0.2047
     - 0.1868, 0.2318
   * - M4 within 3 um of a macro, other M4
     - 0.2262, 0.2003
     - 0.2145, 0.2339

Each added term explains at most 0.07 points more of the spread of net capacitance (99.12% to 99.19% on release-2), so the terms are weakly separated from the lengths. Two causes are ruled out on release-2: M4 beside the macros and on nets that reach a macro pin carries less capacitance per micron than other M4, not more. Via and segment terms take about 0.025 fF/um off M4 in both runs but leave the rise between the runs (+13% with lengths alone, +13% with vias), so the M4 wires themselves have closer neighbours in release-2. Release-2 has 28% more V4 cuts than route-2 (41,962 against 32,786) for 5% more M4 wire, and 36% more M5 wire; which of its changes (the two-level select and reset trees, the six select copies) packed M4 more densely was not traced. Fitted with via terms, M4 would come within 0.3% of the estimate, but M6 would move to +14.5%, so neither fit brings every layer of release-2 within 10%. The check keeps the length-only fit, which is what the global-route estimate uses (it gives vias resistance only), and the M4 row stays a miss.

The correlation record up to this point measured capacitance with that fit, and this section's reading that M4's wires have closer neighbours in release-2 rests on it. The sections below show that the fit does not measure a layer's capacitance, and replace it; by them, M4's wires carry 2.9% more capacitance per um in release-3 than in route-2, not 13%.

Known cases
-----------

``tests/probes/rc_cases.tcl`` draws wires by hand on the kit's technology, each case 20 um from the next, extracts them with the platform's rules as the check does, and ``rc_cases.py`` compares each net's total with a value worked out from the rules' tables: twice the coupling and fringe capacitance of one side, from the table of the wire's context, at the spacing to its neighbour, times its drawn length (the centre line plus half a width past each end point). Extracted with commit 4f7bcec's probe:

.. list-table::
   :header-rows: 1

   * - Case
     - Extracted (fF)
     - From the tables (fF)
     - Per um of centre line
     - Per um of drawn metal
   * - M4, 10 um, alone (``OVER 0``)
     - 0.6705
     - 0.6705
     - 0.0670
     - 0.0669
   * - M4, 10 um, other nets on both next tracks
     - 2.4603
     - 2.4603
     - 0.2460
     - 0.2454
   * - M4, 10 um, other nets two tracks away
     - 1.2468
     - 1.2468
     - 0.1247
     - 0.1244
   * - M4, 10 um, under M5 on every track (``UNDER 5``)
     - 1.2275
     - 1.2275
     - 0.1228
     - 0.1225
   * - M4, 10 um, over every M3 and under every M5 track (``OVER 3 UNDER 5``)
     - 1.5794
     - 1.5794
     - 0.1579
     - 0.1576
   * - As the last, with other nets on both next M4 tracks
     - 2.6327
     - 2.6334
     - 0.2633
     - 0.2626
   * - M3 and M5, 1 um each, alone
     - 0.0652, 0.0684
     - 0.0652, 0.0684
     - 0.0652, 0.0684
     - 0.0640, 0.0668
   * - M4, 10 um, with ten vias down to M3, or up to M5, along it
     - 0.6705, 0.6705
     - 0.6705
     - 0.0670
     - 0.0669
   * - M4, twenty pieces of 0.2 um in one net
     - 0.2996
     - 0.2996
     - 0.0749
     - 0.0669
   * - M4, 10 um, under every fourth M5 track (observation)
     - 0.9472
     - (no table)
     - 0.0947
     - 0.0945

Every case with a value from the tables agrees within 0.03%. So the extractor takes each piece of metal at its drawn length with the table of its context, gives a via no capacitance of its own, and a short piece's end extensions count in full: twenty 0.2 um pieces read 12% above the rules' value per um of centre line. Context is not proportional to cover: M5 over one track in four, 12.5% of the wire's length, moves M4 halfway from ``OVER 0`` (0.0669 fF/um) to ``UNDER 5`` (0.1225).

Track use, measured
-------------------

The generator's parameter is the probability that a track beside a signal wire is taken. ``tests/probes/track_use_probe.tcl`` and ``track_use_probe.py`` measure it on routed databases: for the preferred-direction signal wires that the check measures, the share of their length beside which the first, second and third track on a side is taken by metal of another net (wires, vias' metal and supply shapes). Route-2 is measured on ``5_2_route.odb``, release-3 on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Route-2, tracks 1, 2, 3
     - Release-3, tracks 1, 2, 3
     - Crossing cover below, above (route-2; release-3)
   * - M2
     - 0.367, 0.346, 0.335
     - 0.371, 0.354, 0.341
     - -, 0.249; -, 0.263
   * - M3
     - 0.656, 0.639, 0.633
     - 0.686, 0.672, 0.666
     - 0.150, 0.122; 0.149, 0.122
   * - M4
     - 0.424, 0.402, 0.388
     - 0.455, 0.438, 0.425
     - 0.279, 0.193; 0.291, 0.237
   * - M5
     - 0.587, 0.556, 0.534
     - 0.637, 0.609, 0.584
     - 0.117, 0.241; 0.121, 0.198
   * - M6
     - 0.517, 0.464, 0.466
     - 0.452, 0.402, 0.384
     - 0.210, 0.050; 0.224, 0.038
   * - M7
     - 0.537, 0.478, 0.447
     - 0.423, 0.360, 0.313
     - 0.302, -; 0.254, -

Crossing cover is the share of the length with another net's metal directly on the layer below or above. M2's tracks are not evenly spaced (seven in a row of 0.270 um), so its rows use the tracks that its wires take.

M4's tracks are not taken more often than the other layers': M3 and M5 take 59 to 69% of their first tracks, M4 42 to 46%, close to the generator's 0.4. Between the runs M4's first track moved from 0.424 to 0.455, which the generator's own formula turns into 1.5% more capacitance, against the 13% by which the fit moved. The measurement does not support a per-layer track-use probability for M4, and the generator's probability was not changed on it.

Capacitance per layer without a fit
-----------------------------------

The extractor is linear in the rules' tables. ``tests/probes/layer_share_probe.tcl`` extracts a database once with the rules and once for each layer with a run-time copy of them whose capacitance columns of that layer alone, in every context, are scaled by 1.1; the change of a net's total, over 0.1, is the capacitance that the extractor gives that net's wires on the layer. Summed over the signal nets that the check measures and divided by their drawn length on the layer (the area of the union of the net's wire and via metal there, over the layer's width), it is the layer's capacitance per um, with no fit. On both databases the shares of M2 to M7 add up to 100.01% of the nets' totals, and no share falls on a net without wire on the layer. Figures of ``layer_share_probe.py`` on the routed databases before the ECO, fF/um, with the fit of net totals to drawn length per layer beside them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Route-2, share
     - Route-2, fit
     - Release-3, share
     - Release-3, fit
     - Estimate (commit 6f13cc0)
     - Estimate against the share, route-2; release-3
   * - M2
     - 0.1780
     - 0.1707
     - 0.1801
     - 0.1736
     - 0.1769
     - -0.6%; -1.8%
   * - M3
     - 0.1834
     - 0.1840
     - 0.1870
     - 0.1834
     - 0.1848
     - +0.7%; -1.2%
   * - M4
     - 0.1845
     - 0.1963
     - 0.1898
     - 0.2215
     - 0.2061
     - +11.7% (miss); +8.6%
   * - M5
     - 0.1966
     - 0.2002
     - 0.2035
     - 0.2027
     - 0.2005
     - +2.0%; -1.5%
   * - M6
     - 0.1917
     - 0.1777
     - 0.1811
     - 0.1739
     - 0.1902
     - -0.8%; +5.0%
   * - M7
     - 0.1957
     - 0.2137
     - 0.1759
     - 0.2014
     - 0.2019
     - +3.2%; +14.8% (miss)

A second, independent check of the shares: ``tests/probes/inlayer_model_probe.py`` works out each net's capacitance from the rules for a wire over nothing (``OVER 0``), side by side, from the distance to the nearest metal of another net along its drawn length, and compares it with extraction with ``-context_depth 0`` (``inlayer_model_probe.tcl``). The model's totals come within 1.2% (route-2) and 1.1% (release-3) of the extractor's, the median net within 0.4%, and fitted against the extractor, the model's share of M3 to M7 needs a scale of 0.994 to 1.007 in both runs (M2 1.09, whose rails and uneven tracks the model treats roughly). In that model M4 carries 0.1578 fF/um in route-2 and 0.1626 in release-3, +3.0%; the least-squares fit of the same extraction reads 0.1671 and 0.1937, +15.9%.

So the fit misreads layers by up to 17% (M4 of release-3, 14% on M7 of release-3) and in either direction (M6 of route-2 7% low), and the M4 miss that it reported since route-3 is not in the wires: M4's capacitance per um rose 2.9% from route-2 to release-3, and the estimate lies above it, not below. The fit takes each net's total as a sum of layer lengths times one value per layer; where nets that carry much of one layer also run through denser surroundings on their other layers, their extra capacitance is read as that layer's. In release-3 the repair nets of the flow (``net*``, 6,601 nets) carry 43,113 of the 62,760 um of M4, and the centre-line fit of those nets alone gives M4 0.2339 fF/um; which of their other wires hold the capacitance that the fit puts on M4 was not traced.

Measured this way, neither routed block meets the requirement with the estimate of commit 6f13cc0: route-2 misses M4 (+11.7%), release-3 misses M7 (+14.8% before the ECO, +15.2% on the final database). M7 of release-3 carries 13,707 um against route-2's 16,218, its first track is taken 42% of its length against 54%, and 24% of it has no neighbour within the table's reach against 14%: a sparser layer carries less capacitance per um. The generator assumes wires on both neighbouring layers all along (``OVER n-1 UNDER n+1``), the largest context, and so reads high wherever the neighbouring layers are sparse: M7, under which M6 covers 25 to 30% of the length and above which M8 carries only the grid, and M4 of route-2.

``tests/check_correlation.tcl`` measures capacitance by the shares from commit 724996c on (seven extractions, about seven minutes at four threads). Resistance keeps the fit to the centre line and via counts, which explains 100.00% of the spread of net resistance and matches the rules' single value per layer within 0.2%.

Drawn length, an intermediate step
----------------------------------

Before the shares, commit 72237e5 kept the fit but measured drawn metal instead of the centre line, because of the known case of short pieces above. It moved M4 of release-3's final database from -10.7% to -7.0% and every layer within 9.3%, and route-2 within 7.0%. The shares then showed the fit itself to misread layers by more than the length did, so that version was not used for a result; a clean run of it was stopped at the clock tree.

The cause in the layout
-----------------------

With the shares, what changed from route-2 to release-3 is small on M4 (+2.9% per um) and larger on M7 (-10.1%). On M4 the first track is taken 3 points more often and M5 covers 4.4 points more of its length (release-2 and release-3 carry 36% more M5 wire than route-2). The generator's formula turns the first change into 1.5%; the second was not turned into a figure. On M7 the layer carries 15% less wire and its wires have fewer neighbours. No routing change (layer adjustment or assignment) was made: the capacitance that the fit had put on M4 is not there, and a sparser M7 is no fault of the routing.

Estimate from the measurement
-----------------------------

Commit 724996c gave M2 to M7 the mean of the shares of route-2 and release-3 (fF/um: M2 0.1791, M3 0.1852, M4 0.1872, M5 0.2001, M6 0.1864, M7 0.1858); M1, M8 and M9, which carry no signal wire, keep the track-use model. Against route-2 and release-3 this estimate stands within 5.6% on every layer. It was a calibration on this block's two earlier routings, not a value derived from the kit alone, and is meant for blocks routed like them. It lowered M4 by 9.2% and M7 by 8.0%, and the placement estimate (the mean of M2 to M5) by 2.2%, to 0.1879 fF/um.

Run release-4 (``runs/release-4.rst``), one ``make signoff`` from a fresh clone of commit 724996c, built a new layout with this estimate and judged it with the shares: every layer within 7.4% (M2 -0.6%, M3 -1.0%, M4 -0.9%, M5 -0.8%, M6 +2.5%, M7 +7.4%; the shares add up to 100.00%), so the requirement holds on a routing that the calibration did not see. Global route stood 24.8 ps from the extracted block before the ECO (+2.27 against -22.48 ps), against 33.4 ps on release-3. But the run failed sign-off: its ECO had to add or resize 33 cells and reroute 79 nets, left 64 routing and 21 DRC spacing markers on them, and ended at -0.28 ps on its own extraction, -7.06 ps at sign-off. A run that fails sign-off is not released, so release 1.0 stays, and commit 9916c8e put the generator back to the track-use model of 6f13cc0. Commit eec524c took the values back into the generator for release 1.1, and commit 108c6da moved them out of it into the block's calibration file, which the generator checks against the kit's rules. ``make kit`` gives the same ``rc.tcl`` before and after that commit, so the layouts of release-5 and later are built with the estimate of release-4. On run release-6 (``runs/release-6.rst``), whose layout the calibration did not see, the shares put every layer within 5.8% of the estimate (M2 -0.1%, M3 -0.5%, M4 +0.2%, M5 +2.8%, M6 +2.0%, M7 +5.8%; the shares add up to 100.00%), and resistance within 0.1%.

Global route against sign-off
=============================

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup
     - Hold
   * - Global route, as run (first generator)
     - +10.4
     - +8.3
   * - Global route replayed with the present generator
     - -26.0
     - +8.5
   * - Sign-off, ``func``
     - -64.3
     - +5.2
   * - Difference, as run
     - 74.7
     - 3.1
   * - Difference, present generator
     - 38.3
     - 3.3

The replay reads the route-1 global-route database, sources the layer RC of the present generator and repeats ``estimate_parasitics -global_routing`` with the flow's SDC. With the first generator's RC the same session gives +10.4 and +8.3, the figures of the run. Timed on sign-off's SPEF, the flow's SDC gives exactly sign-off's -64.3 and +5.2, so the flow's constraints add nothing to the difference. Sign-off's overall figure (``setup_slack_ns``, -3,268 ps) comes from a constraint fault in the shift mode that signoff-1 records, and ``tests/check_correlation.tcl`` compares against that overall figure as the requirement states. The bound of 25 ps is missed by both versions.

The layer values no longer explain the remaining difference. At sign-off's worst endpoint (``u_queue.u_bank2.u_macro/raddr_in[3]``) every stage of the path carries the same load within 4 fF in both timings, but the data path takes 53 ps longer after extraction. The high-fanout select nets on that path have 7 to 23% more total resistance after detailed routing than the global-route estimate gives them, although the total resistance of all nets agrees within 2%. The clock nets carry 21% more capacitance in the estimate than after extraction, because the tree's non-default rule doubles their spacing, and the clock latency reads about 48 ps long (34 to 39 ps with the first generator). Skew differs by 2 to 5 ps, so this part mostly cancels on register paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route (func)
     - Routed, extracted, before the ECO
     - Sign-off, func SS
     - Global route against sign-off
   * - route-2, signoff-2
     - +14.2
     - -10.8
     - +11.7
     - 2.5
   * - route-3, signoff-3 (partial)
     - +0.1
     - -33.3
     - -22.7
     - 22.9
   * - release-2
     - +0.1
     - -33.3; +0.2 after the ECO
     - +0.9
     - 0.7
   * - release-4 (measured estimate, not released)
     - +2.3
     - -22.5; -0.3 after the ECO
     - -7.1
     - 9.3

Route-2, as run with the present generator and the margins below, reported +14.2 ps at global route with ``scan_en`` and ``test_mode`` held at 0 (``build/pnr/5_1_grt_func.rpt``), and -10.8 ps once extracted in the ECO session, which reads the same rules as sign-off. The two are 25.0 ps apart, at the bound. Sign-off then timed the block after the ECO (run signoff-2) at +11.7 ps, so the bounded comparison passes at 2.5 ps. It passes because the ECO repaired the 22 ps that extraction showed, not because the global-route estimate became exact, and a block routed without that ECO would stand 25.0 ps from it. The global-route report of the flow SDC gives +4.5 ps, on paths from ``scan_en`` to the fabric clock gates' test enables that only the flow's constraints have, which is why the correlation check reads the func report.

Route-3 read +0.1 ps at global route and -33.3 ps once extracted, 33.4 ps apart, beyond the bound. Its causes are in `Route-3: the chains on the register selects`_. Release-2 repeats route-3's databases up to detailed routing exactly, and so its figures before the ECO. Its ECO swapped 96 cells on the failing paths to their SLVT twins, which leaves the parasitics as extracted, and routed one split buffer; the block read +0.2 ps on its new extraction and +0.9 ps at sign-off, 0.7 ps from global route (run release-2, repeated exactly by release-3).

Stage margins
=============

The margin of a stage must cover how much more slack its own timing shows than sign-off will. ``tests/stage_margins.tcl`` (``make stage-margins``) replays the placement estimate and the global-route estimate on the global-route database of a run and compares them endpoint by endpoint with the routed block of the same netlist on its extracted parasitics, which are sign-off's within 0.1 ps (section `Global route against sign-off`_). All three views use the flow SDC with ``scan_en`` and ``test_mode`` at 0, setup at SS and hold at FF. The table counts the endpoints with less than 100 ps of setup slack or 30 ps of hold slack after extraction, and gives estimate minus extraction, so a positive figure is an optimistic estimate. Every figure comes from run route-3, before its ECO (worst setup slack: placement estimate +2.85 ps, global route +0.14 ps, extracted -33.29 ps; the 13,680 setup endpoints of the three views match exactly).

.. list-table::
   :header-rows: 1

   * - Estimate, check
     - Endpoints
     - Mean
     - 95th percentile
     - Largest
   * - Placement estimate, setup, registers and ports
     - 2,358
     - +13.1
     - +28.2
     - +101.1
   * - Placement estimate, setup, macro inputs
     - 124
     - +28.2
     - +87.9
     - +102.4
   * - Global route, setup, registers and ports
     - 2,358
     - +7.3
     - +18.6
     - +76.8
   * - Global route, setup, macro inputs
     - 124
     - -4.8
     - +55.1
     - +61.8
   * - Placement estimate, hold, registers and ports
     - 5,567
     - -0.0
     - +1.3
     - +18.4
   * - Placement estimate, hold, macro inputs
     - 100
     - -6.3
     - +2.3
     - +6.1
   * - Global route, hold, registers and ports
     - 5,567
     - +0.2
     - +1.5
     - +20.9
   * - Global route, hold, macro inputs
     - 100
     - -4.6
     - +3.1
     - +5.9

On release-4, built with the measured estimate of commit 724996c, the same comparison (``make stage-margins``, its ``5_1_grt.odb`` and ``5_2_route.odb``; worst setup: placement estimate +12.03 ps, global route +2.27 ps, extracted -22.48 ps; 13,680 endpoints in all three views) gave at register and port setup endpoints +23.0 mean, +32.7 at the 95th percentile and +118.5 largest for the placement estimate, and +7.6, +16.4 and +100.7 for global route; at macro inputs +30.2, +94.5 and +111.3, and -6.0, +55.7 and +74.5; hold within +1.5 ps at the 95th percentile. The lower estimate makes placement more optimistic than a 30 ps margin covers at the 95th percentile, so with that estimate (commit 724996c, again the flow's from release 1.1) placement and the clock tree repair to 35 ps. The global-route margin of 50 ps covers its 95th percentile of 16.4 ps and stays.

On release-5, whose RTL resets the configuration registers from copies of ``rst_n`` and whose placement and clock tree repaired to 35 ps, the same comparison (its ``5_1_grt.odb`` and ``5_2_route.odb``; worst setup: placement estimate +44.78 ps, global route +48.02 ps, extracted -13.01 ps; 13,698 endpoints in all three views) gave at the 142 register and port setup endpoints under 100 ps +26.7 ps mean, +46.1 ps at the 95th percentile and +66.7 ps largest for the placement estimate, and +15.6, +29.3 and +68.1 ps for global route; hold at register endpoints +0.4 ps mean and +1.6 ps at the 95th percentile, but +19.4 ps largest, and the worst hold slack fell from +12.01 ps at global route to +5.98 ps. The placement margin of 35 ps does not cover that 95th percentile, and global route stood 61.0 ps from the extracted block, on the read of ``r_xoff`` behind the register-select chain. The margins were not changed after this run. Release-6 repeated its databases up to detailed routing, so these figures are release-6's as well; they were not measured again on it.

The largest setup differences of both estimates lie on the chains of `Route-3: the chains on the register selects`_, and the largest hold differences on scan inputs timed with ``scan_en`` at 0, which keep at least 14.8 ps of hold slack after extraction. On route-1 the same comparison, replayed by hand, gave +30.9 ps mean and +94.5 ps largest for the placement estimate and +20.5 ps and +52.8 ps for global route at register setup endpoints.

With the first generator the global-route setup figures for registers were +35.9 mean and +81.4 largest, and the placement estimate's +46.4 and +129.4.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 10 40

   * - Stage
     - Timing in the stage
     - Setup margin
     - Hold margin
     - Basis
   * - Placement
     - Placement estimate, ideal clocks
     - 35 ps
     - none
     - Covers the 95th percentile of the placement estimate at register endpoints (32.7 ps on release-4, mean 23.0 ps, with the estimate of commit 724996c that the flow uses; 28.2 ps on route-3 with the earlier one). Its tail is left to global routing, which sees it, and the tree's skew is not known yet. Hold is not repaired before the tree.
   * - Clock tree
     - Placement estimate, built tree
     - 35 ps
     - 12 ps
     - The same estimate as at placement. Hold read at most 1.3 ps optimistic at the 95th percentile and 18.4 ps at one scan input that keeps 14.8 ps after extraction, and about 5 ps more is kept because hold inside a block read 4 to 6 ps worse in flat chip-level timing (``signoff help closing``, section asap7).
   * - Global route
     - Global-route estimate
     - 50 ps
     - 12 ps
     - Covers every register endpoint of route-1 and, on route-3, the 95th percentile (18.6 ps) but not the chain endpoints (up to 76.8 ps), which are left to the repair on extracted parasitics. The SRAM inputs read up to 61.8 ps optimistic. Hold was at most 1.5 ps optimistic at the 95th percentile and 20.9 ps at one scan input. The hold margin is 12 ps from release 1.1, because release-4 lost 2.2 ps of hold between global route (+10.61 ps) and sign-off (+8.39 ps) and release 1.0 signed off at +7.89 ps, the floor below which a release would give away margin.
   * - Detailed route
     - OpenRCX with the sign-off rules
     - 10 ps
     - 6 ps
     - Extraction with the sign-off rules gave sign-off's figures exactly. The margin covers the rerouting of the nets that a repair changes, which moved slack by up to 7 ps in the sign-off tool's notes, and the chip-level hold allowance.
   * - ECO
     - Extraction with the sign-off rules; changed nets rerouted and extracted again each round
     - swaps to 10 ps, accepted at 1 ps
     - 6 ps, accepted at 5 ps
     - The swaps to SLVT twins leave the parasitics as extracted, so their figure is sign-off's. Setup is accepted at release 1.0's sign-off slack (+0.86 ps). Hold is accepted at +5 ps at FF and repaired to 6 ps, release 1.0's figures: with acceptance at +7.9 ps and repair to 9 ps, run release-5's ECO inserted a hold buffer that found no site (DPL-0036). The stage fails when its last extraction misses the acceptance figures. Its round reads the SDC after the SPEF, as sign-off does, since the port budgets take the register nearest the mean clock arrival as their reference when the SDC is read: read before the parasitics, release-4's ECO took a register clocked 6.8 ps earlier and read -0.28 ps where sign-off read -7.06 ps. On release-2 the round after the ECO's one rerouted split buffer read +0.18 ps setup and +7.89 ps hold on its new extraction, and sign-off +0.86 ps and +7.89 ps, so the ECO's own timing was 0.7 ps pessimistic in setup and exact in hold. The setup acceptance of 1 ps leaves almost no margin beyond the requirement's. A hold slack of +5 ps beyond the requirement covers about the 4 to 6 ps by which hold inside a block read worse in flat chip-level timing (``signoff help closing``, section asap7), but not all of it.

Release-2 and release-3 repeat route-3's databases up to detailed routing exactly (release-2's routed DEF is route-3's, and release-3's logs and router counts are release-2's), so the figures of the first table are theirs as well; they were not measured again on them. The stage scripts at route-1 used 25 ps at placement, 20 ps and 10 ps at the clock tree and 10 ps and 8 ps at global route. From route-2 on they use the margins of this table. The 8 ps hold margin at global route left 5.2 ps at sign-off, within the 6.0 ps of optimism measured.

Measured and estimated
======================

Measured on route-1 are the layer R and C of M2 to M7 and the via resistances of V1 to V6. Measured on route-2 are the layer R and C again, global route against extraction and against sign-off, and the path-by-path comparison. Measured on route-3 are global route against extraction, the path-by-path comparison and the endpoint comparison of `Stage margins`_.

Figures at the SRAM inputs (the macro rows above, the worst endpoints of route-1 and route-2) rest on the typical-only SRAM views and are estimates. The register rows of the endpoint tables touch no macro.

The margins of detailed route and ECO are estimates. The flow's detailed-route stage has no timing repair, and the chip-level hold allowance and the rerouting figure come from the sign-off tool's notes, not from this block.

Running the check
=================

The check extracts the database with the platform's rules, fits the layer resistances, extracts it six times more with a run-time copy of the rules scaled on one layer each for the capacitance shares (section `Capacitance per layer without a fit`_), reads the first ``worst slack max`` and ``worst slack min`` lines of the global-route report and the figures of sign-off's ``report.json``, and exits nonzero on any miss or on any input that it cannot read. ``RC`` replaces the kit's ``rc.tcl`` and ``CORRELATION_DIR`` the folder of the SPEF.

::

   ODB=build/pnr/6_final.odb GRT_REPORT=build/pnr/5_1_grt_func.rpt \
   SIGNOFF_REPORT=build/signoff/bac/report.json \
   openroad -no_init -no_splash -threads 4 -exit tests/check_correlation.tcl

On route-1 and signoff-1 the version of the check with the least-squares capacitance fit passed every layer with the generator of that time and failed the slack bound; with the first generator's ``rc.tcl`` as ``RC`` it failed M2, M3 and M7 as well. The present check, with the shares, was run on route-2 (before and after its ECO: M4 +11.7%, a miss), release-3's final database (M7 +15.2%, a miss; every other layer within 8.6%) and release-3's final database with M4's estimate 25% high (``tests/cases/correlation_rc.awk``: M4 +35.7%, a miss, beside M7's). The guard on the sum of the shares (within 1% of the nets' totals) was seen to fire once, on a bad input: the known-case block of ``tests/probes/rc_cases.tcl`` written as a database with one more net of 400 um on M8 (``M8_NET=1 ODB_OUT=...``), whose capacitance no scaled layer carries, adds up to 95.99% and fails. On every routed database so far the shares add up to 100.01%.

Global route against extraction, path by path
=============================================

``tests/path_correlation.tcl`` times the same paths twice in func at SS. The global-route view is ``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, as the stage timed it. The extracted view is the routed database ``5_2_route.odb`` with its SPEF from ``flow/scripts/extract.tcl``. The script first checks that both databases hold the same netlist. It takes the 20 worst endpoints of the extracted view and the worst path of the global-route view, and pins each path by its pins and edges so that both views time the same stages. For every stage it reports the wire delay, load capacitance, slew and cell delay in both views. For every net on a path it reports the wire capacitance, the resistance and Elmore delay from driver to load in both parasitic networks, and the length per layer and cuts per via layer along the driver-to-load path, from the global-route segments and from the routed wires. It stops on a missing file, a report line that it cannot read, an empty path, a netlist that differs between the databases, or stage figures that do not add up to the change of slack.

Every figure in this section comes from run route-2, before the ECO. Slack and delay are in ps.

Where the difference arises
---------------------------

Global route gave +14.17 ps and extraction -10.79 ps, 24.96 ps apart. The worst extracted endpoint (``u_queue.u_bank1.u_macro/raddr_in[3]``) loses 25.68 ps between the views and the global-route worst (``r_eport_limit[18]``) loses 21.34 ps. Both paths share the read-address select chain from the ``ready`` register. The loss is the change of each section, counted positive when it makes the extracted slack worse:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - ``raddr_in[3]``
     - ``r_eport_limit[18]``
   * - Data path, wires
     - +35.76
     - +34.53
   * - of which nets driven by gain buffers
     - +33.19
     - +30.51
   * - Data path, cells
     - -11.84
     - -15.93
   * - Launch clock
     - -42.09
     - -42.09
   * - Capture clock
     - +43.84
     - +40.67
   * - Clock reconvergence pessimism
     - 0.00
     - +3.80
   * - Setup time
     - 0.00
     - +0.38
   * - Loss of slack
     - 25.68
     - 21.34

The difference sits in the wires of the gain chain. From ``gain8998/A`` to the macro pin the nine ``BUFx24`` stages take 29.85 ps more in their wires and 7.86 ps more in their cells, 37.7 ps in all. The rest of the data path gains 12 ps back, mostly at ``_44775_``, whose net (``_12476_``, 96 um on M2 and M3) the estimate gives 17.72 fF against 14.33 fF extracted, so its cell delay falls by 15.04 ps. The clock trees read 42 ps shorter after extraction on both sides, because the estimate does not see the double spacing of the clock wires (the port ``clk`` drives 24.33 fF in the estimate and 16.38 fF extracted), and the two sides cancel to within 1.75 ps.

The largest stage is the wire from ``gain8988`` to ``gain8986``::

   gain8988:Y -> gain8986:A (net net8983)
     wire delay 30.87 -> 40.82 (+9.95)   net wire C 28.02 -> 28.35   path R 1786 -> 2352
     path length 53.0 -> 55.1, manhattan 32.7, detour 1.62 -> 1.69   vias 12 -> 52
     R of geometry: wire 1550 -> 1471, via 206 -> 851

The capacitance agrees within 1.2% and the length within 4.0%, but the detailed route climbs through 52 cuts where global route counts 12. The extra 40 cuts add 645 ohm, more than the 566 ohm by which the extracted path resistance exceeds the estimate's. The same holds on every chain net and on the other paths. Summed over the driver-to-load paths of every data stage of the 21 paths:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route
     - Detailed route
     - Resistance change (ohm)
   * - M2 to M7, length (um)
     - 3,386
     - 3,476
     - -50
   * - V2 cuts
     - 390
     - 1,160
     - +13,244
   * - V3 cuts
     - 122
     - 584
     - +7,946
   * - V4 to V6 cuts
     - 157
     - 413
     - +2,971

The router keeps long nets on M3 but breaks them into pieces of 1 to 3 um joined by short M2 jogs, each of two V2 cuts, and steps over to M4 and back with pairs of V3 cuts. Global route places one cut per layer change. Over the whole block the detailed route has 2.26 times the global route's V2 cuts, 5.52 times its V3 cuts and 3.02 times its V4 cuts, and it moves wire from M2 (86,963 to 64,087 um) to M4 (32,434 to 60,008 um). The stages of this path that both views route mainly on M5 or M6 change by 1.51 ps at most (``rebuffer15287`` to ``_44017_``, 24 um on M6 with 10 cuts in both views, by 0.54 ps). The per-layer resistance and capacitance are right, so the bound on layer RC in this record passes while the vias are missed.

The macro pin adds little. The last chain net reaches ``raddr_in[3]`` on M5 in both views, but the detailed route climbs to M7 over the macro edge before it drops to the M4 pin, with 6 more cuts and 2.5 um more wire, which costs 1.51 ps.

The 25 ps bound was met on route-2 only because the worst endpoint is among the least affected. Over the 20 worst extracted endpoints the same path loses 17.1 to 59.8 ps between the views. The paths from ``profile_write_pg`` lose 44.0 to 59.8 ps and those from ``rst_n`` 17.8 to 44.4 ps, on long gain-buffered nets of the same kind, and their global-route slack of 19.7 to 62.2 ps hid them.

Corrections tried on the estimate
---------------------------------

The estimate was repeated on ``5_1_grt.odb`` with three uniform corrections. The difference is global-route slack minus extracted slack at each of the 20 endpoints, each view taking its own worst path to the endpoint.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst slack
     - Difference, least
     - Difference, mean
     - Difference, largest
   * - As run
     - +14.17
     - +17.1
     - +31.9
     - +48.5
   * - Via resistance of each cut times the block's ratio of routed to global-route cuts
     - -32.32
     - -23.1
     - +2.8
     - +26.3
   * - M3 resistance +10.9 ohm/um
     - -14.49
     - -11.1
     - +16.3
     - +40.1
   * - M3 resistance +21.8 ohm/um, the block's extra V2 and V3 cuts per um of M3
     - -43.15
     - -39.3
     - +0.1
     - +35.5

A uniform term can centre the mean but leaves a spread of 50 to 75 ps, because the extra cuts follow the router's jogs on congested M3 and not the global route's length or cuts. None of the three brings every endpoint within 25 ps, and each is fitted to the run that it is judged on. The global-route setup margin of 50 ps covers the mean loss over the 20 pinned paths (35.4 ps) but not the largest (59.8 ps).

The cause is better removed than modelled, and the layout stages now remove it. The chain nets carry 16 to 34 loads each (the last one 4), and the wire to the next buffer of every stage lies in series, so the cuts of nine long M3 nets add up on one path. Routing those nets on M4 to M6, where both views agree, or buffering the select as a tree of two or three levels instead of nine stages in series, would take most of the 37.7 ps out of the path. From commit 2d996bb the flow takes the second way: placement keeps every net to 20 loads and 100 um of wire, and the ready select and the resets get trees of two levels (``flow/scripts/distribution.tcl``). No run had been routed with it when this section was written.

Route-3: the chains on the register selects
--------------------------------------------

Route-3 was built with the trees and the fanout limit. ``tests/path_correlation.tcl`` on its global-route and routed databases gives +0.14 ps and -33.29 ps, 33.43 ps apart. The ready and reset paths are gone from the 20 worst endpoints. Twelve of them are now bits of ``r_iport_limit``, the port-limit register that ``bac_registers`` loads from a 64-to-1 selection of ``iport_limits`` by ``a_source_port``, and they lose 46.9 to 81.1 ps between the views (``r_xoff``, behind the same kind of chain, 68.6 ps). The select nets of that mux have up to 906 loads once placement has removed synthesis' buffers. Gain buffering, held to 20 loads a stage by the fanout limit, strings them into chains of ``BUFx24`` stages again, five in series on the worst path (``gain10921`` to ``gain10915``), and the chain's wires alone account for 41.0 ps of the 70.4 ps lost at ``r_iport_limit[16]``::

   largest stage changes on extracted 1
      +12.27 data    wire gain10918/A
       +8.83 data    wire gain10920/A
       +7.60 data    cell gain10918/Y
       +6.53 data    wire gain10917/A

Over the driver-to-load paths of all 21 paths the detailed route has 3.0 times the global route's V2 cuts (1,524 against 506), 5.6 times its V3 cuts and 4.2 times its V4 cuts, while the wire length per layer moves by less than 220 um, the pattern of route-2. The clock trees read 24 to 27 ps shorter at the port after extraction on both sides and cancel. The cause is the same as on route-2 and sits on nets that the trees of commit 2d996bb do not cover: the trees serve the nets that the block names, and the fanout limit alone turns every other wide net into a chain.

A balanced tree for every net over 20 loads was tried once on the scan database of route-3 (242 nets, built in placement ahead of repair with the same leaf and branch settings). Placement closed at +11.9 ps against place-4's +30.8 ps, with 964 more cells, and the clock-tree stage then stopped with a segmentation fault inside ``repair_design`` (``RepairDesign::repairDriver``). It was not taken and no run was routed with it.

The endpoint comparison of `Stage margins`_ gives the same picture for the whole block: global route is 7.3 ps optimistic on average at register setup endpoints, and the largest difference, 76.8 ps at ``r_iport_limit[13]``, lies on these chains.

Not checked
-----------

The comparison covers the 20 worst extracted endpoints and the global-route worst, in func at SS only. Hold at FF and the shift mode were not compared. The split of each stage's Elmore delay into resistance and capacitance parts comes from the two parasitic networks, not from the timer, and Elmore reads larger than the timer's wire delay. The estimate's own SPEF leaves out the capacitance of pin nodes (27.15 fF written against 28.02 fF for ``net8983``) and times 6.9 ps optimistic on the worst path, so the script times the estimate in its own session and uses the SPEF for resistance only, with the missing capacitance spread over the pin nodes. No layer assignment or buffer tree was routed, and the figures at the macro input rest on the typical-only SRAM views and are estimates.

Running the comparison
----------------------

::

   GRT_ODB=build/pnr/5_1_grt.odb ROUTE_ODB=build/pnr/5_2_route.odb \
   ROUTE_SPEF=build/pnr/5_2_route.spef CORRELATION_DIR=build/correlation/paths \
   openroad -no_init -no_splash -threads 4 -exit tests/path_correlation.tcl

It runs three OpenROAD sessions in turn and writes ``path_correlation.rpt`` in ``CORRELATION_DIR``. On route-2 it took 4 minutes.
