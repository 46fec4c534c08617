# Scan chains of tiny, traced from the final netlist tiny.v by scripts/scan_def.py.
# Shift: scan_en = 1, which also opens every clock gate; axi_clk and clk in phase.
# Each flop shifts from SI to QN and so inverts; a lockup latch (BITS 0) passes D to Q
# while its clock is low and adds no shift cycle. The block is hard, so each chain is a
# partition of its own and no element may move to another chain.
#
# chain  clocks       flops inverters  polarity
# 0      clk              3         1  non-inverting
# 1      axi_clk>clk      3         0  inverting

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;

SCANCHAINS 2 ;
- chain_0
  + PARTITION chain_0
  + START PIN scan_in[0]
  + ORDERED
    u_core.count\[3\]$_DFF_P_ ( IN SI ) ( OUT QN )
    u_core.count\[2\]$_DFF_P_ ( IN SI ) ( OUT QN )
    u_core.state$_SDFFE_PP0P_ ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
- chain_1
  + PARTITION chain_1
  + START PIN scan_in[1]
  + ORDERED
    u_axi.word\[0\]$_DFFE_PP_ ( IN SI ) ( OUT QN )
    u_axi.word\[1\]$_DFFE_PP_ ( IN SI ) ( OUT QN )
    scan_lockup_1 ( IN D ) ( OUT Q ) ( BITS 0 )
    u_core.flag$_DFF_P_ ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
