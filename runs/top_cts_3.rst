Top clock tree 3: slices and SRAMs off the builder's tree
=========================================================

Runs 1 and 2 failed because the tree builder took the four slices, the three
SRAMs and all 316 clock gates as one macro tree, clocked well ahead of the
1,872 free registers. ``flow/acp/pre_cts.tcl`` now takes the seven macro clock
pins off ``clk`` before the tree is built. With only registers and clock gates
left, a trial tree on the placed top gave the gated registers a mean arrival
of 448 ps and the free ones 450 ps at SS.

``flow/acp/post_cts.tcl`` then hangs each SRAM on the free register leaf
nearest its clock pin and builds the slices' trunk: a BUFx12 at the clock
port, one in the spine's centre and one towards each pair of slices. The
slice's timing model gives an insertion delay of 199 to 326 ps (mean 262 ps).
The trunk reached the slices' pins 79 ps too late for that, so one delay
buffer, sized by trial, went ahead of the register tree.

Two RTL changes came from trial trees in this run. The completion output
buffer's clock gates waited for ``cpl_ready`` and missed setup by 195 ps; its
port word then missed by 105 ps as a plain enable register. The buffer now
presents two port registers in turn (doc/spec.rst, completion merge), and
``cpl_ready`` drives only a front pointer and two full flags. A hold margin of
20 ps put 8,618 endpoints under repair, most of them scan hops 10 to 20 ps
above zero at FF, and ran out of buffers again; the top now repairs to 10 ps.

``make top-cts`` at commit 784b564, with the views of the slice's first
routed run::

    macro clock pins held off the tree: 7
    clk registers: 11025, 114 free leaf nets
    u_map_bank1.u_ram on clknet_leaf_33_clk_regs, 2.5 um from its buffer
    u_map_bank0.u_ram on clknet_leaf_17_clk_regs, 22.1 um from its buffer
    u_cq_context.u_ram on clknet_leaf_53_clk_regs, 14.9 um from its buffer
    slice insertion 262.4 ps (199.0 to 325.7)
    chain 0: slices' registers +79.1 ps from the top's
    chain 1: slices' registers +0.7 ps from the top's
    [INFO RSZ-0046] Found 1280 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1477 hold buffers.
    worst slack max 0.14
    worst slack min 10.02

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - endpoints under hold repair
     - 10,147 (20 ps margin)
     - 1,280 (10 ps margin)
   * - hold buffers
     - 8,023, then out of buffers
     - 1,477
   * - setup after repair, SS
     - not reached
     - +0.14 ps
   * - hold after repair
     - not reached
     - +10.0 ps

Arrivals at SS on the repaired tree, read in a separate session with both
corners loaded: gated registers 219 to 552 ps (mean 476; the low ones are
pclk's), free registers 455 to 490 ps (mean 472), slices' clock pins 219 to
221 ps, cq_context SRAM 485 ps. That session, which reads the SDC once on the
finished tree, saw the completion outputs 15 ps short of their 680 ps budget;
the flow's own figure above is +0.14 ps. The slice's views will change with its
second run, so this tree is rebuilt on those views before the top is signed
off.
