b27c4ca89dfbf1c05f50dd3467bf8a51  mcf_station/final.def
7f6e6424d4d5da9991c2cf966cfb0e1a  mcf_top/final.def
