Hold buffers of the top by class (slice-30e)
============================================

The final database of slice-30e (the same layout as slice-31) holds every
hold buffer that the flow inserted: 5,670 at the clock tree and 1,285 at
global route (``RSZ-0032`` in ``4_1_cts.log`` and ``5_1_grt.log``), and
none from the two repair rounds. This record sorts them by the hold path
that each one serves and reads a few of those paths for the cause. Nothing
was rebuilt.

Count and area
--------------

The resizer names its hold buffers ``hold<N>``. Taken by the leaf name of
each instance, the database holds 6,955 of them, 4,367 at the top level and
2,588 inside the modules of the top (``g_bank[1].u_bank/hold12818``, for
example). The README's earlier count of 4,367 took the top-level names
only.
All are ``BUFx2_ASAP7_75t_R``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Hold buffers
     - 6,955
     - query on ``eco/6_final.odb``
   * - Their area
     - 507.0 um²
     - same query
   * - Top's own cell area
     - 6,280.5 um²
     - sign-off's placement figures, slice-30e
   * - Share of the top's own cell area
     - 8.1%
     -

A chain is a run of hold buffers in which each drives the next. It starts
at a buffer whose input no other hold buffer drives. The database holds
4,162 chains of one to six buffers.

How the classes were read
-------------------------

Every chain was timed in OpenROAD at the fast corner, on the final database
with sign-off's extraction (``build/signoff/rem_slice/parasitics/FF.spef``),
the partition's fast view and ``constraints/rem_slice.func.sdc``. Chains
whose every load is a scan input (``SI``) were timed with
``constraints/rem_slice.shift.sdc``. The worst hold path through the first
buffer of each chain gives its class by start and end point:

.. code-block:: tcl

   read_db build/rem_slice/results/asap7/rem_slice/eco/6_final.odb
   read_spef build/signoff/rem_slice/parasitics/FF.spef
   read_sdc constraints/rem_slice.func.sdc
   set_propagated_clock [all_clocks]
   foreach inst [[ord::get_db_block] getInsts] {
     if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} { lappend holds $inst }
   }
   report_checks -through [get_pins $head/A] -path_delay min -format json

The slack that a path would have without its hold buffers is taken as its
slack less the delay of the buffers on it (cell and output wire). That
ignores the small change of load, so it is a guide to the count and not a
timing result.

The flop libraries were read from sign-off's copies under
``build/signoff/rem_slice/liberty``, which drop the ``when`` condition of
the clock-gate arcs. With the kit's own files, shift mode propagates no
clock through the clock gates, and 1,548 of the 1,709 chains that feed an
``SI`` pin showed no timed path. In the same session 8,359 of the top's
9,138 ``SI`` pins had no hold check, against none with sign-off's copies.
Functional mode gave the same slack on all 4,162 chains with either set.

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 14 14 16

   * - Class
     - Chains
     - Buffers
     - Slack (ps)
     - Buffer delay (ps)
     - Slack without (ps)
     - Chains at 0 ps or more without
   * - Scan hop (``QN`` into ``SI``)
     - 1,553
     - 1,657
     - +27.3
     - 15.2
     - +12.1
     - 1,508
   * - SRAM input
     - 1,065
     - 2,303
     - +26.4
     - 76.0
     - -51.3
     - 6
   * - Register to register
     - 853
     - 1,035
     - +22.5
     - 26.9
     - -4.0
     - 351
   * - Partition output
     - 450
     - 1,379
     - +42.2
     - 41.3
     - 0.0
     - 225
   * - Stream input (``s_axis_*``)
     - 228
     - 564
     - +34.9
     - 76.1
     - -40.4
     - 0
   * - Other input ports
     - 13
     - 17
     - +25.2
     - 19.1
     - +9.9
     - 8
   * - All
     - 4,162
     - 6,955
     -
     -
     -
     - 2,098

Slack, buffer delay and slack without the buffers are medians over the
chains of each class. Of the scan hops, 1,498 chains feed only ``SI`` pins
and were read in shift mode, and 55 also feed logic and were read in
functional mode, where the ``SI`` checks are timed as well. The partition
outputs are ``cfg_rdata`` (128 chains, 524 buffers), ``hit_packet`` (111,
226), ``hit_rule`` (64, 260), ``hit_offset`` (55, 120), ``hit_flow`` (44,
74), ``hit_counter`` (36, 142), ``hit_action`` (8, 29) and four single
buffers on ``cfg_rvalid``, ``hit_hiwater`` and ``hit_valid``. The stream
inputs are ``s_axis_tdata`` (128 chains, 392 buffers), ``s_axis_tuser``
(48, 66), ``s_axis_tvalid`` (26, 28), ``s_axis_tkeep`` (23, 72) and
``s_axis_tlast`` (3, 6). The other ports are ``apb_addr``, ``apb_wdata``,
``report_ready`` and ``scan_in``.

Causes
------

Each class below is read on one path near its median. The figures without
derates come from the same session after ``unset_timing_derate``.

**Scan hops.** The flow's 15 ps ``HOLD_SLACK_MARGIN`` alone calls for these
buffers. On ``u_fanout/port_offset[8]`` to ``port_offset[4]`` the two flops
sit on different leaves of one gated branch, 10 ps apart without derates,
and the reconvergence credit takes back nearly all of the derated spread:

.. code-block:: text

      1.2  369.6 ^ u_fanout/port_offset[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     29.1  398.6 v u_fanout/port_offset[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     15.2  413.9 v hold11129/Y (BUFx2_ASAP7_75t_R)
      0.2  414.0 v u_fanout/port_offset[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      2.4  419.0 ^ u_fanout/port_offset[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  427.0   clock uncertainty
    -45.6  381.4   clock reconvergence pessimism
      5.3  386.7   library hold time
           27.3   slack (MET)

Without the buffer's 15.2 ps the hop keeps about +12 ps, which passes
sign-off but not the flow's 15 ps. 1,450 of the hops join flops on
different leaves (median skew after the credit 4.3 ps) and 103 on one leaf
(1.0 ps), so ordering the chains by leaf would remove few buffers. A flow
margin of 5 ps, as the repair stage uses, would leave 123 of these chains
below it on sign-off's extraction. The flow inserts them on its own
parasitics at the clock tree and global route, so the count it would give
was not measured.

**Partition outputs.** The derates on the divergent part of the tree cause
these. The view's clock-to-output arc holds the partition's own tree and
port register, and its early derate of 0.87 acts on all of it, while the
top's capture leaf is derated late. The two paths part at the trunk, so the
credit is 2.1 ps. On ``u_cluster0/hit_packet[9]`` into
``u_crossbar/g_cluster[0].payload[57]``:

.. code-block:: text

      1.3  166.4 ^ u_cluster0/clk (rem_cluster)
    286.2  452.6 v u_cluster0/hit_packet[9] (rem_cluster)
     14.3  466.9 v hold14466/Y (BUFx2_ASAP7_75t_R)
     12.4  479.3 v hold13338/Y (BUFx2_ASAP7_75t_R)
     13.1  492.4 v hold14467/Y (BUFx2_ASAP7_75t_R)
      0.6  441.8 ^ u_crossbar/g_cluster[0].payload[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  449.8   clock uncertainty
     -2.1  447.7   clock reconvergence pessimism
      5.1  452.8   library hold time
           39.8   slack (MET)

Without derates the arc is 328.9 ps instead of 286.2 ps, the capture clock
arrives at 420.7 ps, and the slack is 112.8 ps, so the derates take 73 ps
of this path. Half of these chains would meet hold without their buffers
at sign-off, and the rest need them for the derates, the 8 ps uncertainty
and the 15 ps margin together. An early factor per output in the views,
in place of the one 0.87 that covers the worst output, could remove many
of them where an output's own spread is narrower. It was not tried.

**Stream inputs.** The input delay counts from the registers' mean clock
arrival through a reference register, and the timer derates that
reference clock early and the ingress flop's clock late, with no credit
between them. On ``s_axis_tdata[32]`` into ``u_ingress/g_entry[1].data[32]``
the reference is at 375.2 ps and the capture at 414.9 ps, although without
derates they are 394.9 and 395.1 ps. With the minimum input delay of 0,
the 8 ps uncertainty and the 5.2 ps hold time, every stream chain needs
buffers (77 ps of them on this path, six buffers around the port's input
buffer). Without derates this path would sit at about 0 ps with no buffer,
so the flow's margin would still call for some. The buffers would go with a minimum input delay that the packet buffer
guarantees, or with the reference given as a number that is not derated.
Either is a constraint change with a written reason, and neither was made.

**SRAM inputs.** The macro models' hold time of 50 ps, 55 ps with the
typical-only derate, and a macro clock later than the flops that launch
into it cause these. On ``g_bank[3].u_bank/w_data[2]`` into the position
store's ``wdata_in[2]``, the write-data flop is clocked at 382.5 ps behind
the bank's write gate and the macro at 407.8 ps from its leaf copy
``clk_sram_7``, both without derates. The path needs about 23 ps of buffers
even then, and 51 ps with derates (five buffers, 73 ps). An earlier tap for the
macro clocks would shorten these chains at the cost of setup into the
macros. Note that the 50 ps is the models' figure, so the count rests on
the typical-only SRAM models and is an estimate.

**Register to register.** Leaf skew between gated branches causes these.
On ``g_bank[3].u_bank/r3_data[33]`` into ``u_result_queue/g_entry[5].word[33]``
the capture branch runs through two of the tree's delay buffers
(``delaybuf_20``, ``delaybuf_19``) and its entry gate and arrives 27.6 ps
after the launch without derates, 33 ps after the credit with them. Leaf
balance between such branches would remove these, and 351 of the 853
chains need their buffers only for the flow's margin.

Not checked
-----------

No buffer was removed and nothing was rebuilt, so the counts without
buffers or with a smaller margin are estimates from the paths read here,
on sign-off's extraction rather than the flow's parasitics at the clock
tree and global route. Only the fast corner was read, and setup was not
checked for any of the changes named above. ``scripts/flat_timing.tcl``
reads the kit's own flop libraries, and whether its shift sessions lose the
same ``SI`` checks was not checked.
