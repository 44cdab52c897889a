run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,record
synth KERNEL_W=3,synthesis,,,,,,227704,kernel_width.rst
synth KERNEL_W=5,synthesis,,,,,,289522,kernel_width.rst
synth KERNEL_W=7,synthesis,,,,,,353551,kernel_width.rst
gate on a development netlist,global placement,,,,,,,flow_gate.rst
place with delay buffers at the ports,detailed placement,0.443,0,-2.888,,,2671957,place.rst
place with buf_4 at the ports,detailed placement,0.116,0,-2.999,,,2671597,place.rst
place with test ports timed,detailed placement,-7.068,-9579,-2.992,,,2674137,place.rst
place with test ports excluded,detailed placement,0.072,0,-3.000,,,2673837,place.rst
global route estimate,global route,-0.590,-8.333,,0,,2673837,route_estimate.rst
static IR drop,detailed placement,,,,,,2673837,ir_drop.rst
clock tree with cloned gates,clock tree,0.007,0,0.097,,,2683538,clock_tree.rst
global route with SRAM pin buffers,global route,0.014,0,0.102,0,,2690274,route.rst
first routed run,GDS,0.185,0,0.031,0,0,2690499,route.rst
first sign-off,sign-off,-2.449,-3630,0.031,0,442,2690499,signoff.rst
ECO on the routed database,sign-off,-3.159,-4308,0.055,0,0,2693782,signoff.rst
clean run placement,detailed placement,0.957,0,-3.009,,,2677025,signoff_clean.rst
inverter clock tree on the clean run's placement,clock tree,0.042,0,0.090,,,2694325,clock_tree.rst
clean run at b6a843e global route,global route,0.026,0,0.105,0,,2701507,signoff_first_clean.rst
clean run at b6a843e after two ECO rounds,GDS,0.354,0,0.051,0,0,2701699,signoff_first_clean.rst
clean make signoff at b6a843e,sign-off,0.340,0,-0.648,0,0,2701699,signoff_first_clean.rst
placement density 0.45 global route,global route,0.026,0,0.102,0,,2703148,congestion.rst
placement density 0.45 detailed route,detailed route,,,,0,0,,congestion.rst
clean run at 42d3d73 placement,placement,0.474,,-3.033,,,,signoff_clean.rst
clean run at 42d3d73 global route,global route,0.026,0,0.102,0,,2703148,signoff_clean.rst
clean run at 42d3d73 after two ECO rounds,GDS,0.439,0,0.037,0,0,2704385,signoff_clean.rst
clean make signoff at 42d3d73,sign-off,0.350,0,-0.688,0,0,2704385,signoff_clean.rst
eco1 layout on the b6a843e base,sign-off,-6.898,,-0.637,0,0,,eco1.rst
eco1 layout with its nets repaired on the b6a843e base,sign-off,-0.415,,-0.638,0,0,,eco1.rst
clean make signoff at 1a63c79,sign-off,0.366,0,0.092,0,0,2703483,reset_removal.rst
clean make signoff at e200bae (base),sign-off,0.366,0,0.092,0,0,2703483,signoff_clean.rst
eco1 with multiplexers at their registers on the 42d3d73 base (d66a762 less two changes),sign-off,-0.379,,-0.681,0,0,,eco1.rst
eco1 with buf_16 source buffers and 0.5 ns sizing margin on the 42d3d73 base (d66a762),sign-off,-0.091,,-0.681,0,0,,eco1.rst
eco1 on the e200bae base with mux2_4 on source nets (aee42a4),sign-off,-0.047,,0.092,0,0,,eco1.rst
eco1 with its resize stage on the e200bae base (4d15e39),sign-off,0.157,0,0.092,0,0,2709992,eco1.rst
make signoff at 51ace74 (base),sign-off,0.366,0,0.092,0,0,2703483,signoff_clean.rst
make signoff at 51ace74 (eco1),sign-off,0.157,0,0.092,0,0,2709992,signoff_clean.rst
make signoff at 9ea6b80 (base; first run of release 1.1),sign-off,0.296,0,0.072,0,0,2702955,signoff_clean.rst
make signoff at 9ea6b80 (eco1; first run of release 1.1; 967 changed instances),sign-off,0.212,0,0.073,0,0,2710002,signoff_clean.rst
eco1 attempt 1 at 8b029da on the 1.0 base (384 changed instances),layout,,,,0,,,eco1.rst
eco1 attempt 2 at 17689d4 on the 1.0 base (355 changed instances),sign-off subset,-0.064,,0.321,0,,,eco1.rst
eco1 attempt 2 rerun at df34e45 on the 1.0 base (365 changed instances),sign-off subset,0.079,0,0.092,0,0,,eco1.rst
eco1 at 158f466 on the release 1.1 base (371 changed instances; substitution paths only timed),layout,0.255,,0.326,0,,2709668,eco1.rst
eco1 routed on met1 to met3 on the release 1.1 base (367 changed instances; not committed),layout,,,,0,,2709658,eco1.rst
eco1 with guided long nets at 1b96657 on the release 1.1 base (287 changed instances; substitution paths only timed),layout,0.220,,0.325,0,,2709465,eco1.rst
eco1 guided with the load buffer at a1b5040 on the release 1.1 base (288 changed instances; sign-off subset without DRC and LVS),sign-off subset,0.218,0,0.074,0,,2709472,eco1.rst
make signoff at a1b5040 (base; release 1.1),sign-off,0.296,0,0.072,0,0,2702955,signoff_clean.rst
make signoff at a1b5040 (eco1; release 1.1; 288 changed instances),sign-off,0.218,0,0.074,0,0,2709472,signoff_clean.rst
make signoff at b5165d4 (base; release 1.1; databases equal to the run at a1b5040),sign-off,0.296,0,0.072,0,0,2702955,signoff_clean.rst
make signoff at b5165d4 (eco1; release 1.1; 288 changed instances; record passing),sign-off,0.218,0,0.074,0,0,2709472,signoff_clean.rst
rebuild of the base at 155aa45 (make spef; sign-off timing groups only; reset release window),final with parasitics,0.296,0,0.072,,,,reset_release.rst
