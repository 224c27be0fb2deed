.. ==========================================================================
.. gemm_units.rst : cell count of the top by unit at first synthesis
.. ==========================================================================

=====================================
Run g00: top cell count by unit
=====================================

The top was synthesized at SS with its units kept as modules, so that each
unit's cells can be counted, and with the tile as a hardened block
(``tools/synth.tcl`` with ``SYNTH_KEEP_MODULES`` set to the units below).
The flow's own synthesis flattens the top and gave 30,280 cells (g01).
The counts are compared with the plan's estimates in the table below.

=======================  =======================  ==========  ===============
Unit                     Module                   Plan        First synthesis
=======================  =======================  ==========  ===============
Operand port             lamphun_operand_port     600         2,244
Loader: exponent         lamphun_loader           900         7,397
registers, A and B                                + 600
staging                                           + 2,200
Converter, 4 lanes       lamphun_converter_lane   6,000       3,722
Sequencer                lamphun_sequencer        800         460
B feed and strips        lamphun_b_feed,          3,500       5,073
                         lamphun_feed_strip
Readout and result       lamphun_readout,         200         4,314
buffer                   lamphun_result_buffer
Normalizer, 4 lanes      lamphun_normalizer_lane  9,000       5,556
Result port              lamphun_result_port      600         923
Register port            lamphun_register_port    700         989
Top glue                 lamphun_gemm             --          344
Total                                             25,100      31,022
=======================  =======================  ==========  ===============

The top's own logic is 31,022 cells against the requirements' estimate of
16,000 and the plan's 25,100, and below the limit of 32,000 that the
specification sets at twice the estimate.
The operand port holds a 257-bit two-entry skid buffer and its output
select, which the plan counted at a quarter of that.
The readout holds a four-entry result buffer of 256-bit words, which gives
the result stream its back-pressure and which the plan did not count.
The lanes came out smaller than planned.
Registers are 10,678 of the flattened top's cells, and 96.1% of the cells
are RVT, 2.1% LVT and 1.8% SLVT.
