R3: scan chain ends on ungated flops
====================================

Run: ``make signoff`` from a clean checkout of ``7b1aeb4`` on 8 threads,
the frozen RTL with R2's flow and one change. Each scan chain started and
ended on the two ungated flops of its column nearest the south edge,
because the scan ports are port registers, budgeted from the mean clock
arrival, and R1's worst chain end (a refill register behind a clock gate)
was 43.7 ps from the mean against the specification's 30 ps.

The run was stopped in detailed routing, in its third pass, so that run
R4 could have the machine. This record has figures up to global route
and the router's counts.

Result
------

Figures after the tree are from ``make -f flow/flow.mk report-cts``. ::

    core_clk arrival at slow: 10955 registers, mean 397.5 ps, range 342.7 to 454.7 ps;
      379 port registers, worst -16.5 ps (u_ingress.fifo_tail[94]$_SDFFE_PN0P_);
      30 scan chain ends, worst -54.7 ps (u_ingress.residual_data[255]$_SDFFE_PN0P_)

An ungated flop is not clocked near the mean by that alone. The head of
chain 0, an ungated ingress register, was 54.7 ps early at SS, which
would also break sign-off's own limit of 50 ps. The ends must be chosen from the arrivals after the tree, which
``flow/scan_ends.tcl`` does from R4 on.

========================================  ================  ================
Figure                                    R2                R3
========================================  ================  ================
cells after the tree                      50,659            50,065
clock buffers, hold buffers               1,292, 4,157      1,366, 3,552
worst setup slack at SS, after the tree   +9.6 ps           +21.1 ps
worst hold slack at FF, after the tree    +13.2 ps          +9.0 ps
worst clock-pin slew at SS                48.6 ps           52.8 ps
port registers against the mean, SS       -21.1 ps          -16.5 ps
scan chain ends against the mean, SS      --                -54.7 ps
overflow at global route                  0                 0
wire length at global route               456,982 um        451,853 um
setup at global route                     +27.5 ps          +24.1 ps
router violations after passes 1, 2, 3    --                15,695, 1,670, 1,048
========================================  ================  ================

R3 differs from R2 in more than the chain ends. The new order moves two
flops per chain, and placement, the tree and the repairs then take
another path (594 fewer cells after the tree).

Not checked
-----------

No sign-off run was made, and none of the project's own checks ran on
R3.
