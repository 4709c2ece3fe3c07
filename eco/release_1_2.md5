# md5sum of release 1.2's routed database, DEF, GDS and netlist, and of its patched
# RTL's synthesis, from a clean make signoff of commit 5447aba; the DEF sum begins
# as the run record Release 1.2 gives it
9f71dd2978a5fb450ab6039b5e8656ab  build/eco/pnr/final.def
e11d19c5e41596baf4b057b22e62bda2  build/eco/pnr/final.gds
02f7a1b6734377f6aab29d5ccffe2e7b  build/eco/pnr/final.v
ae9341d236c3a05f9ee8c1329bc9cf55  build/eco/synth/balta_ibuf.v
