R04 Clock trees
===============

Three clock tree stages were run on the placed database of R03, each at four
threads, with clock wires estimated on M5 and hold repaired to 10 ps at SS and FF.

The stock builder (``clock_tree_synthesis`` with a ``BUFx24`` root, ``BUFx12f`` and
``BUFx16f`` buffers, sink clustering and ``-balance_levels``) treats the 41 unit
gates on the ``clk`` root net as sinks and does not balance their subtrees against
the free flops. The reset synchronizer sat at 645 ps and the batch table's gate at
182 ps. The run was stopped after the tree was built.

.. code-block:: text

   Clock clk
     644.9 source latency u_reset_sync.released_reg/CLK ^
    -182.4 target latency u_return.u_batch_table_gate.u_icg/CLK ^
   --------------
     484.1 setup skew
   worst slack min -152.1
   tns min -182234.0

The project's tree (clones of every gate beside its flops, a trunk from the east pin,
delay buffers to balance) met setup, but hold repair needed 10,747 buffers. Their
loads were 3,932 scan inputs, 1,779 flop data inputs and about 3,000 logic inputs,
mostly behind the ``tex_in``, ``intake`` and ``verdict`` ports.

.. code-block:: text

   [INFO RSZ-0046] Found 6507 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -46.950 | -54579.402 | u_tex_pipe.u_stage1.out_data[17]_reg/D
   [INFO RSZ-0032] Inserted 10747 hold buffers.

Three causes were found and fixed:

1. Neighbouring flops of a chain sat on different leaf clock nets at 10,265 places
   along the 17 chains. The chains are now reordered by leaf clock net after the
   tree is built, which leaves 1,630 changes of leaf net.
2. A ``BUFx2`` delay buffer costs about 44 ps at SS with its wire, not the 30 ps that
   balancing assumed, and each round took the new latest arrival as its target, so
   the target crept from 359.7 to 369.3 ps. Balancing now measures the buffer and
   keeps the first round's target.
3. Inputs with a minimum input delay of zero need hold buffers whenever their
   capture clock is late. The gates of the macros and of the registers behind the
   ``tex_in`` and ``intake`` ports are balanced 70 ps early. Their setup slack was 316
   to 440 ps before.

Hold repair may also use the ``HB`` delay cells, which the platform keeps from
synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - stock builder
     - first own tree
     - final own tree
   * - hold endpoints before repair
     - not repaired
     - 6,507
     - 2,758
   * - hold WNS before repair (ps)
     - -152.1
     - -47.0
     - -49.6
   * - hold buffers
     - not repaired
     - 10,747
     - 2,439
   * - setup WNS after repair (ps)
     - not repaired
     - +38.2
     - +53.5
   * - instances
     - not repaired
     - 93,239
     - 85,452

The figures of the last two columns are on the placement of R03. On the
placement of R05, where ``scan_en`` is buffered, the final tree gave +53.7 ps of
setup and +9.0 ps of hold after repair with 2,445 hold buffers and 1,722 clock cells.

``report_clock_skew`` still reads 149 ps of setup skew, but that is a clock gate's
enable check against a flop, not a skew between flops. The project's clock report
measures skew at the flops. On the final tree before routing it gave 84.4 ps at SS
with placement estimates, from an intake entry flop, balanced early on purpose,
to a binning flop. The insertion of the latest branch is about 360 ps, over the
plan's 350 ps.
