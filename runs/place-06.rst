Floorplan check on a deliberately bad DEF
=========================================

The floorplan check was run on a copy of the placed DEF of place-05, changed
in five places by this command::

   perl -pe '
     s/^(    - u_wgt_bank\.u_macro .*\)) W ;/$1 N ;/;
     $pin = 1 if /^    - wgt_ren \+ NET/;
     $pin = 0 if $pin && s/\+ PLACED \( (\d+) \d+ \)/+ PLACED ( $1 1300000 )/;
     $_ = "" if /^    - LAYER TopMetal2 RECT/;
     s/^BLOCKAGES (\d+) ;/"BLOCKAGES ".($1-1)." ;"/e;
     s/^(    - scan_in\[3\] \( PIN scan_in\[3\] \)) \( \S+ SCD \)/$1/;
     s/^(    - wgt_update \( PIN wgt_update \) .*?) \+ USE SIGNAL ;/$1 + ROUTED TopMetal2 ( 2000000 1000000 ) ( 2100000 * ) + USE SIGNAL ;/;
   ' build/flow/8_detail_place.def > bad.def

The weight bank is turned back upright, ``wgt_ren`` moves into the notch, the
notch loses its TopMetal2 obstruction, the first flop of chain 3 leaves the
chain, and ``wgt_update`` gets a TopMetal2 wire across the notch.

Result
------

The check ended with exit status 1 and these lines, all other items passing::

   FAIL  notch obstructions     7 routing layers, open: TopMetal2
   FAIL  notch pins             1 pin shapes enter it
   FAIL  notch wires            1 wire and via shapes enter it
   FAIL  u_wgt_bank             RM_IHPSG13_1P_512x64_c2_bm_bist R0 at 2419.68 34.02, pins south, on the site grid, FIRM
   FAIL  weight bank            30.24 um below, 625.14 um above, east strip -493.12 um
   FAIL  clearances             nearest memory (um): ...; u_wgt_bank -493.12 um from the east edge
   FAIL  pins weight            76 ports on the east edge, misplaced: {wgt_addr[0]} {wgt_addr[1]} ...
   FAIL  signal wires           on TopMetal2
   FAIL  TopMetal2              drawn on
   FAIL  chain 3                0 flops on no clock, expected clk, scan_in[3] reaches no scan flop
   FAIL  chain balance          the 8 chains on clk differ by 811 flops, at most 1
   FAIL  chain coverage         5745 of 6555 scan flops on a chain
   FLOORPLAN CHECK FAILED: 12 items

Every change was caught by the item meant for it, and the turned-back bank
also by those that depend on its outline. The unchanged DEF passed all 44
items. The walk over routed wires was exercised by this one wire only, since
no DEF of the design is routed yet.
