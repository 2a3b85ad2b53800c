run,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,placed cells,notes
synth-c8,synthesis,,,,,,9088,67402 (synthesized),trial synthesis at 8 channels; 12700 flops
synth-c4,synthesis,,,,,,6996,50791 (synthesized),trial synthesis at 4 channels; chosen
place-c4-1,placement,-141.2,-1062.8,,,,8321,50636,ideal clock at SS; worst paths lf_ port logic; SLVT 12.1%
place-c4-2,placement,2.0,0.0,,,,8518,51788,ideal clock at SS after registering the stream inputs; SLVT 10.3%
