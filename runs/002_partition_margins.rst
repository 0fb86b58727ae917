Partition side margins
======================

No signal crosses an SRAM below Metal5, so every north-south wire of the
partition passes through the margins beside the two stacked SRAMs: the mixers'
products going up to the accumulators, and the configuration and sequencer
bits coming down to the intake. With 45 um margins a trial global route
overflowed by 760 to 1,376 gcells, all of it over and beside the SRAMs. With
60 um margins it overflowed by none, at -0.25 ns of setup slack on ``clk``
paths and -0.31 ns of recovery slack on the buffered reset tree.

The partition is therefore 843 um wide rather than the plan's 790, and the die
about 3,490 um. The placement-time layer adjustments are 0.3 on Metal2 and
Metal3 and 0.15 above. The closing notes' 0.65 on Metal2 made the margins
overflow.

The result link ``u_link`` sits in the channel rather than at the north pins:
it takes a CORDIC result in the cycle that the engine offers it, and placed at
the north-east pins that round trip was the worst path at global route
(-0.39 ns).

This was a trial global route on the placed database, not a flow stage. The
routed flow is the next run.
