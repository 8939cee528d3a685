# A change file that changes nothing: release 3.0's netlist must fail equivalence with release
# 3.1's RTL.
