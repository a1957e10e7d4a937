.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst   First synthesis and the stream count
.. ----------------------------------------------------------------------

=====================================
R01 First synthesis and stream count
=====================================

The first synthesis of the whole RTL at ``NUM_STREAMS`` = 64 gave 87,612
cells, of which 24,733 are registers, and 40,016 um2, of which 26,747 um2 are
the 27 macros. That is 3% over the plan's estimate of 85,000 cells and well
under the 110,000 cells that one sign-off run fits on this machine, so
``NUM_STREAMS`` stays at 64. The core was sized from this run at 63%
utilization and 1.6:1, which gave 321.0 x 200.6 um. No commit holds the RTL
of this run, because the receive link was first committed (119be81) with the
parity-tree CRCs described below. This record was written at commit b635ac6.

Synthesis estimated a miss of 886 ps on core_clk. The worst path ran from the
deskew's pair index into the frame check's CRC data term, where the bit-serial
CRC function had been written straight into logic. The receive link then wrote
its CRCs as parity trees over constant masks (record R02).

Later pipelining raised the count to about 99,500 synthesized cells at the
same ``NUM_STREAMS``, still inside the machine's limit.
