Bank count trial
================

The top was synthesized with ``NUM_BANKS`` set to 3, 4, 5 and 6 (``make trial-banks``), with
the functional constraints at the slow corner and otherwise the settings of the flow. The
override serves this count only. The RTL was that of commit ``ed92809``, with the drain
still being edited in the working tree, so the figures will move a little as the RTL settles.
Logic cells include the flops and exclude buffers and ties, which are counted apart.

=====  ======  ======  =======  ====  ======  ======  ==================
banks  cells   logic   buffers  ties  flops   macros  cell area (um2)
=====  ======  ======  =======  ====  ======  ======  ==================
3      45,353  42,371  2,980    2     11,931  10      902,681
4      52,294  49,347  2,945    2     14,262  12      1,063,761
5      60,015  55,718  4,295    2     16,593  14      1,233,719
6      67,384  62,938  4,444    2     18,924  16      1,397,703
=====  ======  ======  =======  ====  ======  ======  ==================

Each bank adds about 6,900 logic cells and 2,330 flops. Of the allowed counts 4 to 6, four
banks give the count nearest 31,000, so the planned value stands. Every count is far above
the estimate, though: at four banks the design has 1.6 times the planned cells and 14,262
flops against about 9,000. The core therefore comes out at 2,732 x 1,822 um at 52% instead of
2,494 x 1,663 um, and the strips between the macro columns are 27% wider than planned. All four
stay within the size check of sign-off, which allows 1.5 times the locked 62,000 cells.

The cell area excludes the 12 macros (1,345,854 um2 at four banks).
