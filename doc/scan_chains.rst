Scan chain list
===============

The scan stitching step of the flow writes the chains it built to
``build/flow/scan_chains.txt``. The test note takes its chain table from this
file, and the scan shift simulation reads the cell order from it.

Each chain starts with a header line, followed by one line for every cell on
the chain in shift order, from the scan input to the scan output.

==========  ==================================================================
field       header line ``chain``
==========  ==================================================================
chain       chain number, 0 to 7, equal to the bit of ``adc_data`` that feeds
            it and the bit of ``host_data`` that it drives
group       stagger group, 0 to 3
length      number of scan flip-flops, lockup latches not counted
lockups     number of lockup latches
head        net of the chain input (``u_core.scan_in[N]``)
tail        net of the last cell's output, joined to the scan-out multiplexer
==========  ==================================================================

==========  ==================================================================
field       cell line
==========  ==================================================================
kind        ``flop`` for a scan flip-flop, ``lockup`` for a lockup latch
instance    instance name in the placed database
clock       net at the cell's clock pin (for a latch, the launching clock)
==========  ==================================================================

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) is inserted
wherever a chain passes from one clock tree to another inside its group. It
is open while the launching flip-flop's clock is low, so it adds no shift
cycle. Every chain also starts at a head latch (``scan_lockup_head_N``,
``sg13g2_dllrq_1``) and ends at a tail latch (``scan_lockup_tail_N``,
``sg13g2_dlhrq_1``, open while its clock is high), each on the port clock
of the domain of the flop beside it. They are listed as ``lockup`` lines
with that port clock and counted among the lockups. Chains never cross a
group, and a synchronizer's first stage is never on a chain.

Example, the head of chain 4 in run 35::

   chain 4 2 1389 3 u_core.scan_in[4] scan_lockup_tail_4_q
     lockup scan_lockup_head_4 u_core.clk_core_port
     flop u_core.u_xcorr.lag_code[5]$_DFFE_PP_ u_core.clk_core_g2
