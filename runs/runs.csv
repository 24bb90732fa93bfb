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
