# md5sum of release 1.1 routed database, DEF, GDS and netlist, from its release run
7f44b02b672115a5b4c8cf268c2f6ac3  build/pnr/final.def
5d5d18dc4f69d66abfe64f0b15bcc828  build/pnr/final.gds
a40e927e83f6e5f02387e40856fed13a  build/pnr/final.v
