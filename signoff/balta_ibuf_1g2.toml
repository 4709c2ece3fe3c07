# release 1.3, the 1.2 GHz grade: release 1.2's function built again for an
# 833 ps core clock in release 1.2's outline and pins. It includes the
# specification's limits of the grade, the block's shared part and the grade's
# part, and not the part of the 1.1 GHz configurations, since included files
# add up.
include = [
  "signoff/balta_ibuf_1g2.limits.toml",
  "signoff/balta_ibuf_block.toml",
  "signoff/balta_ibuf_1g2_grade.toml",
]
name = "balta_ibuf_1g2"
design = "grade/design.json"
patience = 3

[files]
synth = "build/g12/synth/balta_ibuf.v"
def = "build/g12/pnr/final.def"
gds = "build/g12/pnr/final.gds"
