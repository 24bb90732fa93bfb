run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-plain,first synthesis (5640 flip-flops),detailed placement,0.66,0.00,-0.70,8001,,1372218,placement_channels.rst
receivers-at-notch,first synthesis (5640 flip-flops),detailed placement,0.72,0.00,-0.56,20365,,1377705,placement_channels.rst
stream-registers,first synthesis (5640 flip-flops),detailed placement,0.11,0.00,-0.70,6548,,1370828,placement_channels.rst
local-ties,first synthesis (5640 flip-flops),detailed placement,0.94,0.00,-0.71,5188,,1368919,placement_channels.rst
port-regions,first synthesis (5640 flip-flops),detailed placement,0.01,0.00,-0.70,38132,,1369534,placement_channels.rst
receivers-at-mouths,first synthesis (5640 flip-flops),detailed placement,-0.09,-0.13,-0.71,4346,,1368898,placement_channels.rst
channel-blockage,first synthesis (5640 flip-flops),detailed placement,0.13,0.00,-0.46,21562,,1373423,placement_channels.rst
baseline,current RTL (4897 flip-flops),detailed placement,0.56,0.00,-0.71,8581,,1345887,placement_channels.rst
placed,current RTL (4897 flip-flops),detailed placement,0.60,0.00,-0.72,2240,,1342607,placement_channels.rst
grid-row-phase,current RTL (4897 flip-flops),power grid (failed),,,,,,,pdn_grid.rst
cts-timing,current RTL (4897 flip-flops),clock tree,1.09,0.00,0.10,,,1366412,clock_tree.rst
cts-balanced,current RTL (4897 flip-flops),clock tree,0.88,0.00,0.10,,,1372134,clock_tree.rst
cts-balanced-shift,current RTL (4897 flip-flops),clock tree,0.88,0.00,0.10,,,1373310,clock_tree.rst
decode-fence,current RTL (4897 flip-flops),global route (analysis),0.46,0.00,0.10,4622,,1376197,routing.rst
filter-stage-fence,current RTL (4897 flip-flops),global route (analysis),0.64,0.00,0.10,9140,,1374809,routing.rst
placer-channel-adjust,current RTL (4897 flip-flops),global route (analysis),0.86,0.00,0.10,2794,,1373791,routing.rst
route-hold-on-gr,current RTL (4897 flip-flops),detailed route,0.93,0.00,0.07,2006,264,1398891,routing.rst
route-eco,current RTL (4897 flip-flops),routing repair,0.93,0.00,0.07,2006,264,1377033,routing.rst
all-port-buffers,intermediate RTL (4865 flip-flops),detailed route,0.74,0.00,-0.01,,264,,routing.rst
signoff-first,current RTL (4897 flip-flops),sign-off,0.87,0.00,0.05,2006,260,1377033,signoff.rst
signoff-second,later RTL (4865 flip-flops),sign-off,0.73,0.00,0.05,2839,0,1372697,signoff.rst
gap-rows-open,later RTL (4865 flip-flops),routing repair,0.96,0.00,0.09,2420,264,1367653,clock_tree.rst
signoff-final,later RTL (4865 flip-flops),sign-off,0.95,0.00,0.06,2420,0,1367653,signoff.rst
cts-builder-columns,later RTL (4865 flip-flops),clock tree,0.93,0.00,0.10,,,1365138,clock_trunk.rst
cts-trunk-columns,later RTL (4865 flip-flops),clock tree,0.87,0.00,0.10,,,1367353,clock_trunk.rst
route-builder-columns,later RTL (4865 flip-flops),detailed route,0.96,0.00,-0.00,2450,264,1365352,clock_trunk.rst
route-trunk-columns,later RTL (4865 flip-flops),detailed route,0.91,0.00,0.03,2286,264,1367555,clock_trunk.rst
cts-builder-dataflow,later RTL (4865 flip-flops),clock tree,0.37,0.00,0.10,,,1370478,clock_trunk.rst
cts-trunk-dataflow,later RTL (4865 flip-flops),clock tree,0.70,0.00,0.10,,,1370505,clock_trunk.rst
route-builder-dataflow,later RTL (4865 flip-flops),detailed route,0.90,0.00,0.04,886,264,1376006,clock_trunk.rst
route-trunk-dataflow,later RTL (4865 flip-flops),detailed route,0.88,0.00,-0.02,865,264,1370360,clock_trunk.rst
regions-blockage-8,later RTL (4865 flip-flops),detailed placement,0.08,0.00,,793,,,placement_dataflow.rst
regions-blockage-6,later RTL (4865 flip-flops),detailed placement,0.03,0.00,,428,,,placement_dataflow.rst
regions-blockage-6-routed,later RTL (4865 flip-flops),routing repair,0.37,0.00,0.10,700,264,,placement_dataflow.rst
regions-no-blockage,later RTL (4865 flip-flops),detailed placement,0.24,0.00,,3462,,,placement_dataflow.rst
read-registers,later RTL (4865 flip-flops),detailed placement,0.42,0.00,,677,,,placement_dataflow.rst
read-registers-routed,later RTL (4865 flip-flops),routing repair,0.89,0.00,0.10,1007,264,,placement_dataflow.rst
final-region-340,later RTL (4865 flip-flops),detailed placement,0.32,0.00,,1113,,,placement_dataflow.rst
filter-region,later RTL (4865 flip-flops),detailed placement,-0.21,,,4814,,,placement_dataflow.rst
dataflow,later RTL (4865 flip-flops),detailed placement,0.46,0.00,-0.71,631,,1340362,placement_dataflow.rst
dataflow-routed,later RTL (4865 flip-flops),routing repair,0.90,0.00,0.09,886,264,1377824,placement_dataflow.rst
dataflow-signoff-partial,later RTL (4865 flip-flops),sign-off (electrical fail),0.87,0.00,0.07,,,,signoff.rst
trunk-drv-margin-routed,later RTL (4865 flip-flops),routing repair,1.00,0.00,0.06,1385,264,,signoff.rst
signoff-base,later RTL (4865 flip-flops),sign-off,0.83,0.00,0.06,1385,0,1377024,signoff.rst
signoff-eco,later RTL (4865 flip-flops),ECO sign-off,0.83,0.00,0.06,,0,1377614,eco.rst
rebuild-cuts-20,later RTL (4865 flip-flops),sign-off (electrical fail),0.82,0.00,0.01,,,,release_1_1.rst
rebuild-1.0,later RTL (4865 flip-flops),sign-off partial (slack clocks power ir parasitics),0.83,0.00,0.06,1385,,1377024,release_1_1.rst
signoff-base-1.1,later RTL (4865 flip-flops),sign-off,0.70,0.00,0.09,1511,0,1392407,release_1_1.rst
signoff-eco-1.1,later RTL (4865 flip-flops),ECO sign-off,0.70,0.00,0.09,,0,1392996,release_1_1.rst
gap-at-tree,later RTL (4865 flip-flops),routed repair (own timing),1.01,0.00,0.07,,,1389065,power_recovery.rst
recover-nominal,later RTL (4865 flip-flops),sign-off partial (slack power electrical),0.19,0.00,0.09,,,1391565,power_recovery.rst
recover-corner-rc,later RTL (4865 flip-flops),sign-off partial (slack power electrical),0.48,0.00,0.09,,,1392111,power_recovery.rst
power-gating,gated RTL 116 gates (4865 flip-flops),sign-off partial (power slack),0.29,0.00,0.10,,,,release_1_2.rst
power-frame,gated RTL 118 gates (4865 flip-flops),sign-off partial (power slack),0.80,0.00,0.09,,,,release_1_2.rst
power-recovery,gated RTL 118 gates (4865 flip-flops),sign-off partial (power slack),0.80,0.00,0.09,,,,release_1_2.rst
and-isolation,trial: stream data masked with valid,sign-off partial (power slack),0.94,0.00,0.09,,,,release_1_2.rst
pin-valid,gated RTL 118 gates (4865 flip-flops),sign-off partial (power slack),0.73,0.00,0.10,,,,release_1_2.rst
clock-plan,gated RTL 118 gates (4865 flip-flops),sign-off partial (power slack clocks),0.92,0.00,0.09,,,,release_1_2.rst
gate-matching,gated RTL 118 gates (4865 flip-flops),sign-off partial (power slack clocks),0.72,0.00,0.09,,,,release_1_2.rst
leaves-buf1,trial: clock leaves down to sg13g2_buf_1,sign-off partial (power slack clocks),0.71,0.00,0.09,,,,release_1_2.rst
receivers-in-stream,trial: whole receivers in the stream region,routing (extraction stopped on 1785 shorts),,,,20248,1785,,release_1_2.rst
pin-halves,split pin registers (4865 flip-flops),sign-off partial (power slack clocks),0.65,0.00,0.09,,,,release_1_2.rst
record-1,split pin registers (4865 flip-flops),sign-off (electrical fail),0.65,0.00,0.09,2853,0,1384424,release_1_2.rst
recover-rules,split pin registers (4865 flip-flops),sign-off partial (electrical slack power),0.65,0.00,0.09,2853,,,release_1_2.rst
rebuild-1.1,later RTL (4865 flip-flops),sign-off partial (power clocks),,,,,,,release_1_2.rst
eco-budgets,split pin registers (4865 flip-flops),sign-off partial (power slack clocks electrical),0.43,0.00,0.08,3030,,,release_1_2.rst
record-2,split pin registers (4865 flip-flops),sign-off (base passed; ECO run stopped: its base inputs were overwritten),0.43,0.00,0.08,3030,0,1386756,release_1_2.rst
signoff-base-1.2,split pin registers (4865 flip-flops),sign-off,0.43,0.00,0.08,3030,0,1386756,release_1_2.rst
signoff-eco-1.2,split pin registers (4865 flip-flops),ECO sign-off,0.43,0.00,0.08,,0,1387346,release_1_2.rst
bench-power-on-1.2,gates closed during reset (4865 flip-flops),sign-off partial (bench) with release 1.2's power-on,,,,,,,release_1_3.rst
rebuild-1.2,split pin registers (4865 flip-flops),layout and views of release 1.2 rebuilt (our reports only),,,,3030,,,release_1_3.rst
rtl-1.3,gates closed during reset (4865 flip-flops),sign-off partial (power slack clocks electrical),0.64,0.00,0.08,2563,,,release_1_3.rst
frame-tap-latest,gates closed during reset (4865 flip-flops),sign-off partial (power slack clocks electrical),0.33,0.00,0.06,2593,,,release_1_3.rst
gr-strip,gates closed during reset (4865 flip-flops),global route,,,,1877,,,release_1_3.rst
gr-channel-straps,gates closed during reset (4865 flip-flops),sign-off partial (power slack clocks electrical),0.51,0.00,0.08,1484,,,release_1_3.rst
gr-channel-middles,gates closed during reset (4865 flip-flops),global route (rejected),,,,2083,,,release_1_3.rst
frame-tap-mean,gates closed during reset (4865 flip-flops),sign-off partial (power slack clocks electrical) on both revisions,0.60,0.00,0.05,1584,,,release_1_3.rst
frame-tap-corner,gates closed during reset (4865 flip-flops),routed repair (rejected),,,,1135,,,release_1_3.rst
signoff-base-1.3,gates closed during reset (4865 flip-flops),sign-off,0.50,0.00,0.04,1290,0,1390186,release_1_3.rst
signoff-eco-1.3,gates closed during reset (4865 flip-flops),ECO sign-off,0.50,0.00,0.04,,0,1390776,release_1_3.rst
trial-150,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (trial: release 1.3 flow and pins),0.29,0.00,0.05,1613,,1393080,release_1_4.rst
sram-lead-base,release 1.3 RTL (4865 flip-flops),routed repair (rejected: SRAMs 0.75 ns ahead of the mean; skew with them 1.02 ns),0.78,0.00,0.05,1440,,,release_1_4.rst
sram-lead-150,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: skew with the SRAMs 1.08 ns),0.56,0.00,0.02,1521,,,release_1_4.rst
pin-tap-root-150,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: stream gap mouth at 140%; pin_idle on the pin tap; skew 0.73 ns),0.36,0.00,0.05,2121,,,release_1_4.rst
pin-buffer-strip-base,release 1.3 RTL (4865 flip-flops),routed repair,0.83,0.00,0.06,1354,,,release_1_4.rst
pin-buffer-strip-150,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: 33 frame pins with a delay cell),0.40,0.00,0.06,1533,,,release_1_4.rst
clock-ports-150,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: frame tap with buffer pads at the mean; 38 frame pins with a delay cell),0.38,0.00,0.07,1605,,,release_1_4.rst
clock-ports-150-b,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: frame tap 0.1 ns after the mean and 0.04 ns port hold margin; 9 frame pins with a delay cell; skew 0.615 ns),0.44,0.00,0.05,1565,,,release_1_4.rst
clock-ports-base-c,release 1.3 RTL (4865 flip-flops),routed repair (rejected: pin tap 0.1 ns ahead; 23 stream pins with a delay cell),0.59,0.00,0.06,1034,,,release_1_4.rst
clock-ports-150-c,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (rejected: pin tap 0.1 ns ahead and frame tap 0.17 ns after; 41 stream and 4 frame pins with a delay cell),0.43,0.00,0.05,1582,,,release_1_4.rst
clock-ports-base-d,release 1.3 RTL (4865 flip-flops),routed repair and ECO (preview of commit c469d63),0.84,0.00,0.06,1360,,1385606,release_1_4.rst
clock-ports-150-d,release 1.3 RTL (4865 flip-flops) at 6.6667 ns,routed repair (preview of commit c469d63; 25 frame pins with a delay cell),0.41,0.00,0.05,1172,,1391128,release_1_4.rst
rebuild-1.3,gates closed during reset (4865 flip-flops),layout and views of release 1.3 rebuilt at 8139ffe (our clock and SRAM reports only),,,,,,,release_1_4.rst
signoff-base-1.4,gates closed during reset (4865 flip-flops),sign-off (recorded at 513af89),0.49,0.00,0.04,1360,0,1385606,release_1_4.rst
signoff-eco-1.4,gates closed during reset (4865 flip-flops),ECO sign-off (recorded at 513af89),0.49,0.00,0.04,,0,1386196,release_1_4.rst
signoff-150-first,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off in make signoff at 513af89 (failed electrical: one net 25 ps over the slew limit; stopped),,,,1172,,,release_1_4.rst
signoff-150-1.4,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off (recorded at 4d9ce66),0.17,0.00,0.08,1172,0,1391142,release_1_4.rst
repair-rc-base,gates closed during reset (4865 flip-flops),preview: repairs on sign-off's capacitance (sign-off slack and electrical only; electrical failed on scan-enable slews),0.79,0.00,0.04,,,,release_1_5.rst
repair-rc-150,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview: repairs on sign-off's capacitance (sign-off slack only),0.46,0.00,0.07,,,,release_1_5.rst
repair-rc-base-b,gates closed during reset (4865 flip-flops),preview: fast corner on sign-off's capacitance too (2 stream and 20 frame pins with a delay cell),,,,,,,release_1_5.rst
repair-rc-150-b,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview: fast corner on sign-off's capacitance too (40 stream and 1 frame pins with a delay cell),,,,,,,release_1_5.rst
pin-advance-base,gates closed during reset (4865 flip-flops),preview: pin tap 0.175 ns before the mean (0 stream and 20 frame pins with a delay cell; skew 0.587 ns),,,,,,,release_1_5.rst
pin-advance-150,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview: pin tap 0.175 ns before the mean (0 stream and 0 frame pins with a delay cell),,,,,,,release_1_5.rst
frame-delay-base,gates closed during reset (4865 flip-flops),preview: frame tap 0.125 ns after the mean (22 frame pins with a delay cell),,,,,,,release_1_5.rst
port-cells-held-base,gates closed during reset (4865 flip-flops),preview: shift-mode port margin and port cells held in routed hold repair (0 and 0; skew 0.606 ns),,,,,,,release_1_5.rst
signoff-base-stopped,gates closed during reset (4865 flip-flops),make signoff at a1e1f97 (base sign-off passed; own clock report failed on skew 0.606 ns; stopped),,,,,,,release_1_5.rst
preview-150-1.5,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview of the grade at bf2a9f8 (sign-off slack),0.47,0.00,0.07,1470,,,release_1_5.rst
clock-lanes,gates closed during reset (4865 flip-flops),clock taps delayed by a buffer lane in place of delay cells (not kept),,,,,,,clock_pads.rst
rebuild-1.4,gates closed during reset (4865 flip-flops),release 1.4 layouts rebuilt at 6485cdc with sign-off's slack check (setup gap tables only),0.49,0.00,0.04,,,,release_1_5.rst
signoff-base-1.5,gates closed during reset (4865 flip-flops),sign-off (recorded at be03235),0.90,0.00,0.05,1567,0,,release_1_5.rst
signoff-eco-1.5,gates closed during reset (4865 flip-flops),ECO sign-off (recorded at be03235),0.90,0.00,0.05,,0,,release_1_5.rst
signoff-150-1.5,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off (recorded at be03235),0.47,0.00,0.07,1470,0,,release_1_5.rst
release-base-1.5,gates closed during reset (4865 flip-flops),sign-off with the release bars on the recorded build,0.90,0.00,0.05,,0,,release_1_5.rst
release-eco-1.5,gates closed during reset (4865 flip-flops),ECO sign-off with the release bars on the recorded build,0.90,0.00,0.05,,0,,release_1_5.rst
release-150-1.5,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off with the release bars on the recorded build,0.47,0.00,0.07,,0,,release_1_5.rst
rebuild-1.5,gates closed during reset (4865 flip-flops),release 1.5 rebuilt at d3402ea with the cell snapshots (base and grade; layouts equal to the recorded ones; cell area 666485 and 665204),0.90,0.00,0.05,1567,,,release_1_6.rst
rebuild-1.4-cells,gates closed during reset (4865 flip-flops),release 1.4 rebuilt at 6485cdc with the cell snapshots (base; cell area 640162),0.84,0.00,0.06,1101,,,release_1_6.rst
route-few-cells,gates closed during reset (4865 flip-flops),preview: setup repair on global routes on failing paths alone (cell area 661293; 34 routed slew nets and two routed repair rounds),0.81,0.00,0.07,1532,,,release_1_6.rst
route-design-repair,gates closed during reset (4865 flip-flops),preview: as route-few-cells with design repair on global routes (cell area 661164),0.81,0.00,0.05,1496,,,release_1_6.rst
gpl-keep-none,gates closed during reset (4865 flip-flops),preview: placer keeps none of its repairs (cell area 664094; not kept),0.66,0.00,0.06,3714,,,release_1_6.rst
leaf-latest,gates closed during reset (4865 flip-flops),preview: route-design-repair with clock leaves that keep the latest register (cell area 661107; mean arrival 2.056 ns; 56 clock delay cells),0.77,0.00,0.06,1514,,,release_1_6.rst
gpl-no-slew-limit,gates closed during reset (4865 flip-flops),preview: leaf-latest with the data transition limit lifted at global placement (cell area 661352; not kept),0.71,0.00,0.09,1637,,,release_1_6.rst
route-recover,gates closed during reset (4865 flip-flops),preview: leaf-latest with power recovery after the setup repair on global routes (cell area 661124; not kept),0.74,0.00,0.06,1514,,,release_1_6.rst
double-drive,gates closed during reset (4865 flip-flops),preview: leaf-latest with centred spare groups and the mouth registers at double drive (cell area 659449; spare reach 181.4 um),0.80,0.00,0.06,1333,,,release_1_6.rst
reach-150,gates closed during reset (4865 flip-flops),preview: double-drive with a spare reach of 150 um (cell area 670945; setup repair after the tree upsized 3551 um2),0.81,0.00,0.07,1553,,,release_1_6.rst
cts-failing-paths,gates closed during reset (4865 flip-flops),preview: double-drive with setup repair after the tree on failing paths alone and the spare reach taken between cell centres at 155 um (cell area 666215),0.70,0.00,0.06,1304,,,release_1_6.rst
cts-recover,gates closed during reset (4865 flip-flops),preview: cts-failing-paths with the slack beyond the aim given back to area (cell area 662372; the configuration of commit eb4b793),0.82,0.00,0.07,1345,,,release_1_6.rst
grade-slew-095,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview: the grade of cts-recover with a data transition limit of 0.95 ns (cell area 669055),0.46,0.00,0.08,1501,,,release_1_6.rst
grade-slew-100,gates closed during reset (4865 flip-flops) at 6.6667 ns,preview: the grade of cts-recover at 1.0 ns (cell area 664769; sign-off slack +0.370 ns),0.37,0.00,0.06,1335,,,release_1_6.rst
no-slew-limit,gates closed during reset (4865 flip-flops),preview: commit eb4b793 without the data transition limit (cell area 645255 base and 645524 grade; grade setup +0.06 ns),0.55,0.00,0.07,1113,,,release_1_6.rst
signoff-base-1.6,gates closed during reset (4865 flip-flops),sign-off (recorded at eb4b793; cell area 662372),0.82,0.00,0.07,1345,0,,release_1_6.rst
signoff-eco-1.6,gates closed during reset (4865 flip-flops),ECO sign-off (recorded at eb4b793; cell area 662962),0.82,0.00,0.07,,0,,release_1_6.rst
signoff-150-1.6,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off (recorded at eb4b793; cell area 664769),0.37,0.00,0.06,1335,0,,release_1_6.rst
release-base-1.6,gates closed during reset (4865 flip-flops),sign-off with the release bars on the recorded build,0.82,0.00,0.07,,0,,release_1_6.rst
release-eco-1.6,gates closed during reset (4865 flip-flops),ECO sign-off with the release bars on the recorded build,0.82,0.00,0.07,,0,,release_1_6.rst
release-150-1.6,gates closed during reset (4865 flip-flops) at 6.6667 ns,sign-off with the release bars on the recorded build,0.37,0.00,0.06,,0,,release_1_6.rst
rtl-finder-cuts,release 1.7 RTL draft with the cut checks in the finders (35017 cells at synthesis),global route,,,,4184,,,release_1_7.rst
rtl-filter-cuts,release 1.7 RTL draft with the cut checks in the filter,routed repair,0.72,0.00,0.07,2689,,,release_1_7.rst
ownership,ownership by the other chip or a cut part,routed repair,0.52,0.00,0.08,5388,,,release_1_7.rst
finder-flags,finders report the runs across their edge (05baaf4),routed repair,0.59,0.00,0.08,3216,,,release_1_7.rst
filter-regions,filter registers in the group regions (not kept),routed repair,0.51,0.00,0.05,4742,,,release_1_7.rst
scan-tree,scan enable tree by location (769e110),routed repair,0.73,0.00,0.07,2789,,,release_1_7.rst
signoff-base-1.7,gates closed during reset (4897 flip-flops),sign-off (recorded at 769e110; cell area 694033),0.79,0.00,0.09,2789,0,694033,release_1_7.rst
signoff-eco-1.7,gates closed during reset (4897 flip-flops),ECO sign-off (recorded at 769e110; cell area 694623),0.75,0.00,0.09,,0,694623,release_1_7.rst
signoff-150-1.7,gates closed during reset (4897 flip-flops) at 6.6667 ns,sign-off (recorded at 769e110; cell area 702608),0.35,0.00,0.09,2394,0,702608,release_1_7.rst
release-base-1.7,gates closed during reset (4897 flip-flops),sign-off with the release bars on the recorded build,0.79,0.00,0.09,,0,,release_1_7.rst
release-eco-1.7,gates closed during reset (4897 flip-flops),ECO sign-off with the release bars on the recorded build,0.75,0.00,0.09,,0,,release_1_7.rst
release-150-1.7,gates closed during reset (4897 flip-flops) at 6.6667 ns,sign-off with the release bars on the recorded build,0.35,0.00,0.09,,0,,release_1_7.rst
rebuild-1.7,release 1.7 rebuilt at 96c0170 on a new machine (4897 flip-flops),routed repair,,,,2789,,,release_1_8.rst
signoff-base-1.8,forced read needs a leader (4897 flip-flops),sign-off (recorded at 61d3287; cell area 693426),0.70,0.00,0.05,3357,0,693426,release_1_8.rst
signoff-eco-1.8,forced read needs a leader (4897 flip-flops),ECO sign-off (recorded at 61d3287; cell area 694015),0.70,0.00,0.05,,0,694015,release_1_8.rst
signoff-150-1.8,forced read needs a leader (4897 flip-flops) at 6.6667 ns,sign-off (recorded at 61d3287; cell area 709472),0.37,0.00,0.09,2920,0,709472,release_1_8.rst
release-base-1.8,forced read needs a leader (4897 flip-flops),sign-off with the release bars on the recorded build,0.70,0.00,0.05,,0,,release_1_8.rst
release-eco-1.8,forced read needs a leader (4897 flip-flops),ECO sign-off with the release bars on the recorded build,0.70,0.00,0.05,,0,,release_1_8.rst
release-150-1.8,forced read needs a leader (4897 flip-flops) at 6.6667 ns,sign-off with the release bars on the recorded build,0.37,0.00,0.09,,0,,release_1_8.rst
