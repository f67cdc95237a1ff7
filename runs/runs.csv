run,design,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
turned-macros,stand-in top,grid,,,,,,75276,runs/unturned_macros.rst
first-placement,full RTL,placement,-0.080,-0.077,0.305,0.099,,749264,runs/first_placement.rst
reset-bound,full RTL,placement,0.641,0.000,0.273,0.099,,757237,runs/first_placement.rst
equivalence-reset,full RTL,placement,0.641,0.000,0.273,0.099,,757237,runs/equivalence.rst
flow-gates,full RTL,placement,,,,,,,runs/flow_gates.rst
gate-cluster,full RTL,placement,0.624,0.000,0.284,0.099,,754884,runs/first_placement.rst
route-lef-estimates,full RTL,route,-0.987,-30.284,0.089,0,0,,runs/first_route.rst
trunk-bisection,full RTL,route,0.477,0.000,0.123,0,0,,runs/clock_trunk.rst
trunk-gr-padding,full RTL,route,0.157,0.000,0.110,0,0,,runs/clock_trunk.rst
first-route,full RTL,route,0.744,0.000,0.161,0,0,932546,runs/first_route.rst
scan-shift,full RTL,routing,,,,,,,runs/scan_shift.rst
xprop-reset,full RTL,RTL,,,,,,,runs/xprop.rst
power-ratio,full RTL,routing,,,,,,,runs/power_ratio.rst
first-signoff,full RTL,sign-off,0.872,0.000,0.074,0,34,857472,runs/first_signoff.rst
antenna-diodes,full RTL,sign-off,0.521,0.000,0.062,0,0,,runs/closing_signoff.rst
held-nets-case-ports,full RTL,routing,0.192,0.000,0.172,0,,,runs/closing_signoff.rst
held-nets-lifted,full RTL,sign-off,0.312,0.000,0.168,0,,868442,runs/closing_signoff.rst
trunk-drivers-4,full RTL,sign-off,0.914,0.000,0.167,0,,880128,runs/closing_signoff.rst
make-signoff,full RTL,sign-off,0.914,0.000,0.167,0,0,880128,runs/closing_signoff.rst
eco-routed,full RTL,ECO,0.634,0.000,0.175,0,0,,runs/eco.rst
eco-planted,full RTL,ECO,0.142,0.000,0.175,0,0,,runs/eco.rst
tap-strays-450,full RTL,global route,0.518,0.000,0.150,0,,,runs/clock_insertion.rst
gates-middle-clkbuf16-drivers,full RTL,global route,0.428,0.000,0.150,0,,,runs/clock_insertion.rst
padding-not-past-target,full RTL,global route,0.239,0.000,0.150,0,,,runs/clock_insertion.rst
macro-allowance,full RTL,sign-off,0.422,0.000,0.167,0,,861190,runs/clock_insertion.rst
eco-hand-sizes,full RTL,routing,0.284,0.000,0.176,0,,,runs/clock_insertion.rst
release-1.0,full RTL,sign-off,0.420,0.000,0.173,0,,861210,runs/release_1.0.rst
finer-tap-steps,full RTL,sign-off,1.057,0.000,0.170,0,,868220,runs/clock_insertion.rst
driver-wire-3500,full RTL,sign-off,0.701,0.000,0.176,,,,runs/eco.rst
driver-split-eco,full RTL,sign-off,1.057,0.000,0.170,,,,runs/eco.rst
speed-grade-90-release,full RTL,routing,-0.483,-10.451,0.170,,,,runs/speed_grade_90.rst
trial-synthesis-90,full RTL,synthesis,-7.710,,,,,,runs/speed_grade_90.rst
grade-90a,full RTL,sign-off parasitics,0.896,0.000,0.143,332,0,,runs/speed_grade_90.rst
grade-90b-loop-tap,full RTL,sign-off parasitics,0.394,0.000,0.143,339,,,runs/speed_grade_90.rst
grade-90c-no-tree-wait,full RTL,clock tree,0.222,0.000,0.138,,,,runs/speed_grade_90.rst
grade-90d,full RTL,sign-off parasitics,0.896,0.000,0.144,332,0,868394,runs/speed_grade_90.rst
grade-90e-gate-drivers,full RTL,flow extraction,0.652,0.000,0.165,,0,,runs/speed_grade_90.rst
release-1.1-90,full RTL,sign-off release,0.896,0.000,0.144,,0,868394,runs/release_1.1.rst
release-1.1-78.75,full RTL,sign-off release,1.687,0.000,0.144,,0,868394,runs/release_1.1.rst
eco-1.2,release 1.2 ECO of 50 cells on the release 1.1 layout,flow extraction,0.764,0.000,0.154,,0,868820,runs/eco_1.2.rst
release-1.2-90,release 1.2 ECO of 50 cells,sign-off release,0.896,0.000,0.144,,0,868820,runs/release_1.2.rst
release-1.2-78.75,release 1.2 ECO of 50 cells,sign-off release,1.687,0.000,0.144,,0,868820,runs/release_1.2.rst
spares-tree-as-1.1,full RTL with spare cells,global route,,,,,,,runs/layout_1.3.rst
spares-none-tree-only,full RTL without spare cells,clock tree,,,,,,,runs/layout_1.3.rst
spares-leaf-gates-moved,full RTL with spare cells,global route,,,,,,,runs/layout_1.3.rst
spares-ungated-taps-40,full RTL with spare cells,route,0.425,0.000,0.175,0,0,,runs/layout_1.3.rst
release-1.3-90,full RTL with spare cells,sign-off release,0.508,0.000,0.167,,0,875112,runs/release_1.3.rst
release-1.3-78.75,full RTL with spare cells,sign-off release,0.715,0.000,0.167,,0,875112,runs/release_1.3.rst
eco-1.4,release 1.3 layout with the metal-only ECO,finish,0.425,0.000,0.175,,0,,runs/release_1.4.rst
release-1.4-90,release 1.3 layout with the metal-only ECO,sign-off release,0.508,0.000,0.167,,0,875112,runs/release_1.4.rst
release-1.4-78.75,release 1.3 layout with the metal-only ECO,sign-off release,0.715,0.000,0.167,,0,875112,runs/release_1.4.rst
standard-2.0-groute,release 2.0 standard outline,global route,0.429,0.000,0.150,448,,,runs/release_2.0.rst
release-2.0-90,release 2.0 standard outline,sign-off release,0.523,0.000,0.175,,0,881367,runs/release_2.0.rst
release-2.0-78.75,release 2.0 standard outline,sign-off release,1.282,0.000,0.175,,0,881367,runs/release_2.0.rst
compact-first,compact outline,global route (clock stop),0.434,,,24161,,,runs/compact_place.rst
compact-run15,compact outline,global route (clock stop),0.317,0.000,0.139,11597,,911623,runs/compact_place.rst
compact-run26,compact outline,finish,0.098,0.000,0.125,247,0,891679,runs/compact_route.rst
compact-run28,compact outline,finish (dropped),-0.293,,0.083,273,0,,runs/compact_route.rst
compact-run33,compact outline,eco (stopped),-0.731,,,423,,,runs/compact_route.rst
compact-run35,compact outline,eco (stopped),-1.247,,,423,,,runs/compact_route.rst
compact-run37,compact outline,global route (clock stop),-0.349,,0.170,21405,,,runs/compact_route.rst
compact-run38,compact outline,global route (clock stop),-0.727,,0.170,23090,,,runs/compact_route.rst
compact-run39,compact outline,finish,0.033,0.000,0.151,247,0,891765,runs/compact_route.rst
release-2.0-compact-90,release 2.0 compact outline,sign-off release,0.021,0.000,0.016,,0,891765,runs/release_2.0.rst
release-2.0-compact-78.75,release 2.0 compact outline,sign-off release,1.107,0.000,0.016,,0,891765,runs/release_2.0.rst
standard-2.1-groute,release 2.1 standard outline (taps of 500),global route,0.260,0.000,0.150,501,,,runs/release_2.1.rst
compact-2.1-groute,release 2.1 compact outline (gate bins of 0.15 ns),global route,0.132,0.000,0.150,1688,,,runs/release_2.1.rst
release-2.1-90,release 2.1 standard outline,sign-off release,0.375,0.000,0.167,,0,888268,runs/release_2.1.rst
release-2.1-78.75,release 2.1 standard outline,sign-off release,1.486,0.000,0.167,,0,888268,runs/release_2.1.rst
release-2.1-compact-90,release 2.1 compact outline,sign-off release,0.246,0.000,0.115,,0,872029,runs/release_2.1.rst
release-2.1-compact-78.75,release 2.1 compact outline,sign-off release,1.785,0.000,0.115,,0,872029,runs/release_2.1.rst
signoff-168eb04-90,release 2.1 standard outline with the recoded widths case,sign-off release,0.375,0.000,0.167,,0,888268,runs/release_2.1.rst
signoff-168eb04-78.75,release 2.1 standard outline with the recoded widths case,sign-off release,1.486,0.000,0.167,,0,888268,runs/release_2.1.rst
signoff-168eb04-compact-90,release 2.1 compact outline with the recoded widths case,sign-off release,0.246,0.000,0.115,,0,872029,runs/release_2.1.rst
signoff-168eb04-compact-78.75,release 2.1 compact outline with the recoded widths case,sign-off release,1.785,0.000,0.115,,0,872029,runs/release_2.1.rst
