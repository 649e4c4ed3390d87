Wire RC: estimate against extraction
====================================

The flow estimated wires with the platform's layer and wire RC at every
repair before routing, while the sign-off extracts with OpenRCX.
The routed database of the fourth pass (runs/route_fourth.rst,
``build/closure3``, ``6_final.def``) was compared with the sign-off's
typical-corner SPEF of the same layout by ``make rc-fit RC_WORK=build/closure3
RC_SPEF=build/signoff/closure3/parasitics/typ_1p20V_25C.spef``.
flow/rc_fit.py reads each signal net's routed length per layer and its via
cuts from the DEF, and its total capacitance and summed resistance from the
SPEF, fits capacitance and resistance per layer and per cut by least squares
over the 12,226 signal nets of 50 um or more, and compares the 500 longest
(902 to 2,468 um).
flow/rc_estimate.tcl gives the placement estimate (Steiner trees and one wire
RC) of the same 500 nets on the same placement.

.. code-block:: text

   Extracted over estimated, per net (median, 10th and 90th percentile)
   capacitance, routed layers, platform RC     1.108   0.861   1.537
   capacitance, routed layers, fitted RC       1.000   0.790   1.191
   resistance, routed layers, platform RC      0.832   0.533   1.111
   resistance, routed layers, fitted RC        1.002   0.997   1.004
   capacitance, placement estimate, platform   1.225   0.799   2.966
   capacitance, placement estimate, fitted     1.325   0.865   3.209

================  ===========  ===========  ===========  ===========  =========
Layer             R platform   R fitted     C platform   C fitted     Share
                  ohm/um       ohm/um       fF/um        fF/um
================  ===========  ===========  ===========  ===========  =========
Metal2            2.535        0.438        0.1691       0.1438       0.260
Metal3            1.543        0.439        0.1828       0.1621       0.313
Metal4            0.631        0.437        0.1665       0.1716       0.278
Metal5            0.684        0.439        0.0857       0.1620       0.149
Via1 to Via4      2.00         20.1
wire              2.073        0.438        0.1731       0.1600       1.000
wire x 1.325                   0.581                     0.2120
================  ===========  ===========  ===========  ===========  =========

Three differences explain why the flow read long nets light.
The platform gives Metal5 half its extracted capacitance, and its layer
resistances are up to six times the extracted ones while its cuts have a
tenth of the 20 ohm that extraction gives them.
The sign-off's SPEF holds the typical capacitance with a unit of 1.12 pF at
the slow corner and 0.88 pF at the fast one, so a long net at slow carries
about 1.24 times the platform's estimate.
Routed nets run about a third longer than the placement's Steiner trees
(median 1.325 on the 500 longest).

The flow now reads its wire RC from flow/set_rc.tcl (LAYER_PARASITICS_FILE),
which takes the fitted values of flow/rc_fitted.tcl (written by
flow/rc_fit.py), scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one, and lengthens the placement estimate by the median detour.
The flow's own extraction in the routed repair round (flow/extract.tcl) gives
Via3 the 20 ohm that the platform's technology LEF leaves out and reads the
SPEF once per corner with the same capacitance scale, as the sign-off does.

With the fitted RC the routed-layer estimate has a median of 1.000 and a
spread of 0.79 to 1.19, which coupling to neighbours explains and no per-layer
value can remove.
The placement estimate keeps a wide spread (0.65 to 2.42 times after the
detour factor), since a Steiner tree cannot know the detours around macros.
The repair margins of each stage follow from these spreads (flow/config.mk,
specification, Electrical limits).
The fit has not been repeated on a layout built with the fitted RC.
flow/rc_fit.py was seen to stop with a failure on a DEF cut off before its
NETS section and on a SPEF whose capacitance unit was changed to fF.
