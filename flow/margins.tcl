# Repair margins, in ps, for the stages before routing
# The flow's estimates before routing read setup and hold more kindly than
# sign-off's extraction of the routed wires: on route-2, setup at global
# route read -36.8 ps where sign-off gave -75.9 ps, and hold at FF read
# +4.9 ps after the repair at placement where sign-off gave -26.8 ps.
# Placement estimates leave out vias, which the global-route estimates
# count, so the margins after the tree cover less than those at global
# route, and the ECO stage on the routed database repairs the rest on
# wires extracted as sign-off extracts them.
# A hold margin of 25 ps after the tree (run route-3) put 8,547 hold cells
# into the design, 2.3 times route-2's 3,681 at 5 ps, nearly all on scan
# shift paths, and left 569 endpoints for the repair at global route, which
# mended them (849 cells) and ended at -32.1 ps setup and +13.2 ps hold at FF.
# With 10 ps after the tree and 15 at global route (route-4a), 1,610
# endpoints were left for global route; its hold repair gave up on them
# (RSZ-0064) and setup fell from -56.7 to -96.8 ps, so the stage stopped.
# The margins are therefore route-3's.
set ::cts_setup_margin 30
set ::cts_hold_margin 25
set ::grt_setup_margin 30
set ::grt_hold_margin 25
# Scan shift paths, QN to the next flop's SI, take a smaller hold margin at
# both stages (flow/hold_repair.tcl gives the figures): with the chains
# stitched clock gate by clock gate, nearly every shift path joins flops
# of one clock branch, and the tree stage's estimate and sign-off agreed
# within 4 ps at 80% of the SI pins on route-7.
set ::shift_hold_margin 10
# Inputs get their hold delay once, at the port, in the tree stage, with the
# margin of the global-route stage, so that the later hold repairs find
# nothing left to mend on an input's way to its registers.
set ::port_hold_margin 25
