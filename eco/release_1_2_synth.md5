# release 1.2 patched slice netlist of R16, the closing pass of commit 8ba9297
0b3aa3dfac76638a47d287de75b1ecee  build/eco/lro_slice/synth.v
# release 1.2 top netlist, with the column grant patch
edbcf36775b2590290b5d130e33ff65d  build/eco/lro_top/synth.v
