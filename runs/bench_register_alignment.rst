Register alignment checks in the bench case functions (2026-12-26)
==================================================================

The register block answers an access whose address has either of its two low bits set with ``pslverr`` and a
read of 0, in every register region (doc/interface.rst, section Registers). A fault that cut the test region's
check in rtl/zc/kite_zc_regs.sv from ``address[1:0]`` to ``address[1:1]`` passed every bench run: the case
``functions`` held one misaligned address in that region, 0x207, whose bit 1 is set, so an address with bit 0
alone set was never played.

The case now reads and writes 0xFFFFFFFF at each register address plus 1, 2 and 3 of ID, FLUSH,
SURF_BASE_LO[2], SURF_PITCH[7], DEPTH_CTRL[0] and STENCIL_BACK[3], and expects ``pslverr`` on every access and 0
from every read. The expected values come from the Python model; tests/gen_cases.py writes the case (commit
``b057056``), and no other case changed.

Each fault was applied by hand to a scratch copy of the RTL, not committed, and played with ``make sim`` on that
copy:

==============================================  ========================  ========================================
fault in kite_zc_regs                           case before               case after
==============================================  ========================  ========================================
test region's check cut to ``address[1:1]``     passes                    fails at the read of 0x201
test region's check cut to ``address[0:0]``     --                        fails at 0x202
control region's check cut to ``address[1:1]``  --                        fails at 0x001
==============================================  ========================  ========================================

The first fault's failure, from the bench log::

    BENCH FAIL: APB read 201: 00000000 pslverr 0, expected 00000000 pslverr 1, at cycle 3593

On the design, ``make sim`` passes its 12 runs and ``make test-function`` passes: signoff's bench check of the
top 16 of 16, lines 99.18%, branches 99.14%, mutants 26 of 30 and 18 of 20 with the same survivors (0, 6, 22 and
27; 108 and 111), and the three runs at ``LANES`` = 4. The two faults marked "--" were not played on the case
before the change, and no fault of the surface region's check was played.
