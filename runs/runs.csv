run,netlist,stage reached,cells,cell area (um2),utilization (%),WNS (ns),TNS (ns),hold (ns),overflow,DRC,record
floorplan-1,stand-in,power grid (PDN-0179),,,,,,,,,pdn_channels.rst
floorplan-2,stand-in,floorplan (FLW-0901),,,,,,,,,east_zone.rst
place-1,stand-in,detailed placement (stopped),28610,444000,48,,,,,,channel_blockages.rst
place-2,stand-in,detailed placement,28526,442000,48,-14.247,-1205.7,-0.611,1.17 (estimate),,place_density.rst
place-3,stand-in,detailed placement (density 0.35),28575,443000,48,-15.952,-3122.7,-0.623,1.15 (estimate),,place_density.rst
place-r1,core RTL snapshot before a2e5cbe (depth 12),detailed placement,53674,933601,48,-5.637,-2344.2,-0.663,,,first_netlist.rst
place-r1-repair,core RTL snapshot before a2e5cbe (depth 12),placement + repair_timing,,,,-1.290,-27.9,,,,first_netlist.rst
synth-d8,core RTL snapshot before a2e5cbe (depth 8),synthesis,52399,902000,,,,,,,first_netlist.rst
