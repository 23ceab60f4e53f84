VERSION 5.8 ;
DESIGN etrk ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 32 ;
- u_extend.symbol[6]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- u_extend.symbol[7]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- rebuffer1 cell + PLACED ( 0 0 ) N ;
- u_extend.eco_61 cell + PLACED ( 0 0 ) N ;
- u_extend.eco_63 cell + PLACED ( 0 0 ) N ;
- u_extend.pilot_count[4]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- _000001_ cell + PLACED ( 0 0 ) N ;
- u_extend.replica_address[7]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.eco_279 cell + PLACED ( 0 0 ) N ;
- rebuffer2 cell + PLACED ( 0 0 ) N ;
- u_sequencer.eco_285 cell + PLACED ( 0 0 ) N ;
- _000002_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.eco_290 cell + PLACED ( 0 0 ) N ;
- u_sequencer.eco_292 cell + PLACED ( 0 0 ) N ;
- u_sequencer.eco_273 cell + PLACED ( 100000 100000 ) N ;
- _000021_ cell + PLACED ( 110000 100000 ) N ;
- _000023_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.owner_length[1]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- _000041_ cell + PLACED ( 100000 120000 ) N ;
- _000043_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.owner_length[2]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- _000061_ cell + PLACED ( 130000 100000 ) N ;
- _000063_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.owner_end[4]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- _000081_ cell + PLACED ( 600000 100000 ) N ;
- _000083_ cell + PLACED ( 0 0 ) N ;
- u_sequencer.owner_end[5]$_DFFE_PP0P_ cell + PLACED ( 0 0 ) N ;
- input2 cell + PLACED ( 0 0 ) N ;
- u_host.eco_245 cell + PLACED ( 0 0 ) N ;
- u_host.eco_247 cell + PLACED ( 0 0 ) N ;
- u_host.eco_249 cell + PLACED ( 0 0 ) N ;
- u_host.u_ahb.hrdata[0]$_DFFE_PN0P_ cell + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
