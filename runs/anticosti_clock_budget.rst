Clock budgets on release run 3
==============================

Release run 3 (commit 1fd38a2, lane 12 and top 24) met both clock limits,
insertion 2.839 ns against 3.5 ns and skew 0.511 ns against 0.6 ns, but three
terms of the specification's budgets were over: the top's physical skew
(0.326 ns against 0.25 ns), the crossing to the lane clock pins (0.710 ns
against 0.6 ns) and the lane's latest sink (1.219 ns against 1.2 ns). The
budgets of the specification's section Clock tree were therefore derived
again for release 1.2 from what run 3 built. No layout was changed.

Cause
-----

The crossing carries the two ``sg13g2_buf_4`` ahead of ``clock_lanes`` that
hold the lanes back to the median arrival of the estimator's main clock gate
(645 registers), so it is 0.11 ns longer than the budget foresaw. The lane's
tree puts a free sink seven cells below the pin, and its latest sink lies
0.07 ns after the median. The top's spread is set by its own registers (2.378
to 2.704 ns without derates), and the lane sinks (2.561 to 2.681 ns) lie inside
it, so on the built tree the lane's spread does not add to the top's, as
the old derivation assumed. The pad and the trunk came out about 0.16 ns inside their
budgets.

Measurement
-----------

One OpenSTA session for each corner read release run 3's sign-off netlists
and SPEF of both levels (its build folder's ``signoff/corr_lane`` and
``signoff/anticosti``) exactly as ``make signoff-clock-tree`` does, with
``scripts/read_flat.tcl`` and ``constraints/anticosti.sdc`` of 1fd38a2, in
``func``, and then sourced the session below. Each figure is the late
arrival of the rising edge, first with the SDC's 5% derates and then with
the derates at 1.0. A lane's pin is read at the input of its root buffer
(``clkbuf_root/A``), because OpenSTA gives a hierarchical pin no arrival.

::

  source $::env(READ_FLAT)

  proc spread {name values} {
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "%-28s n %5d  min %.3f  median %.3f  max %.3f  spread %.3f" $name $count \
      [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
  foreach derate {sign-off none} {
    if {$derate eq "none"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    # sinks first, since a pin read before the graph is timed stops OpenSTA
    set arrival {}
    foreach pin $sinks {
      dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    puts "derates $derate, $::env(CORNER) corner, func, late arrival of the rising edge (ns)"
    set pad [get_property [get_pins u_pad_core_clk/p2c] arrival_max_rise]
    set trunk [get_property [get_pins clock_trunk_4_17897/X] arrival_max_rise]
    puts [format "segment pad and input buffer  %.3f" $pad]
    puts [format "segment trunk to the crossing %.3f (%.3f at clock_trunk_4_17897/X)" [expr {$trunk - $pad}] $trunk]
    set pins {}
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      set at($lane) [get_property [get_pins $lane/clkbuf_root/A] arrival_max_rise]
      lappend pins [expr {$at($lane) - $trunk}]
    }
    spread "crossing to the lane pins" $pins
    set inside {}
    set top {}
    set lane_sinks {}
    set top_sinks {}
    dict for {name late} $arrival {
      if {[regexp {^(u_lane[0-9])/} $name -> lane]} {
        lappend inside [expr {$late - $at($lane)}]
        lappend lane_sinks $late
      } else {
        lappend top [expr {$late - $trunk}]
        lappend top_sinks $late
      }
    }
    spread "inside the lanes" $inside
    spread "crossing to the top's sinks" $top
    spread "lane sinks from the pad" $lane_sinks
    spread "top sinks from the pad" $top_sinks
    spread "all sinks from the pad" [dict values $arrival]
  }

Slow corner::

  derates sign-off, slow corner, func, late arrival of the rising edge (ns)
  segment pad and input buffer  0.191
  segment trunk to the crossing 0.694 (0.885 at clock_trunk_4_17897/X)
  crossing to the lane pins    n     4  min 0.698  median 0.710  max 0.711  spread 0.013
  inside the lanes             n  9496  min 1.107  median 1.152  max 1.219  spread 0.112
  crossing to the top's sinks  n  4474  min 1.612  median 1.803  max 1.954  spread 0.342
  lane sinks from the pad      n  9496  min 2.689  median 2.740  max 2.815  spread 0.125
  top sinks from the pad       n  4474  min 2.497  median 2.688  max 2.839  spread 0.342
  all sinks from the pad       n 13970  min 2.497  median 2.733  max 2.839  spread 0.342
  derates none, slow corner, func, late arrival of the rising edge (ns)
  segment pad and input buffer  0.182
  segment trunk to the crossing 0.661 (0.843 at clock_trunk_4_17897/X)
  crossing to the lane pins    n     4  min 0.665  median 0.676  max 0.677  spread 0.012
  inside the lanes             n  9496  min 1.054  median 1.097  max 1.161  spread 0.107
  crossing to the top's sinks  n  4474  min 1.535  median 1.717  max 1.861  spread 0.326
  lane sinks from the pad      n  9496  min 2.561  median 2.609  max 2.681  spread 0.119
  top sinks from the pad       n  4474  min 2.378  median 2.560  max 2.704  spread 0.326
  all sinks from the pad       n 13970  min 2.378  median 2.603  max 2.704  spread 0.326

Fast corner::

  derates sign-off, fast corner, func, late arrival of the rising edge (ns)
  segment pad and input buffer  0.081
  segment trunk to the crossing 0.305 (0.386 at clock_trunk_4_17897/X)
  crossing to the lane pins    n     4  min 0.314  median 0.318  max 0.318  spread 0.005
  inside the lanes             n  9496  min 0.489  median 0.517  max 0.546  spread 0.057
  crossing to the top's sinks  n  4474  min 0.702  median 0.788  max 0.847  spread 0.145
  lane sinks from the pad      n  9496  min 1.189  median 1.217  max 1.250  spread 0.061
  top sinks from the pad       n  4474  min 1.088  median 1.173  max 1.233  spread 0.145
  all sinks from the pad       n 13970  min 1.088  median 1.210  max 1.250  spread 0.163
  derates none, fast corner, func, late arrival of the rising edge (ns)
  segment pad and input buffer  0.077
  segment trunk to the crossing 0.290 (0.367 at clock_trunk_4_17897/X)
  crossing to the lane pins    n     4  min 0.299  median 0.303  max 0.303  spread 0.005
  inside the lanes             n  9496  min 0.466  median 0.492  max 0.520  spread 0.054
  crossing to the top's sinks  n  4474  min 0.668  median 0.750  max 0.807  spread 0.138
  lane sinks from the pad      n  9496  min 1.132  median 1.159  max 1.191  spread 0.059
  top sinks from the pad       n  4474  min 1.036  median 1.117  max 1.174  spread 0.138
  all sinks from the pad       n 13970  min 1.036  median 1.152  max 1.191  spread 0.155

The skew figures are those of the own check in release run 3 (slow corner,
``func``)::

  clock_tree func slow common_path_credit_ns 0.079 to clock_trunk_4_17897/X
  clock_tree func slow skew_ns 0.511 over 13970 sinks
  clock_tree func slow lane_skew_ns 0.096 in u_lane0 (budget 0.15)
  clock_tree func slow top_skew_ns 0.326 (budget 0.25)

The derates take 0.511 - 0.326 = 0.185 ns of the skew. Below the trunk's end
1.535 to 1.861 ns of each path is not shared (without derates), and
2 x 0.05 x 1.9 = 0.19 ns gives the budget for that term.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Term, slow corner
     - Release 1.1
     - Built, top 24
     - Release 1.2
   * - pad and input buffer
     - 0.35 ns
     - 0.191 ns
     - 0.25 ns
   * - trunk to the crossing
     - 0.85 ns
     - 0.694 ns
     - 0.75 ns
   * - crossing to the lane clock pins
     - 0.6 ns
     - 0.698 to 0.711 ns
     - 0.75 ns
   * - inside a lane, latest sink
     - 1.2 ns
     - 1.219 ns
     - 1.25 ns
   * - insertion, sum against 3.5 ns
     - 3.0 ns
     - 2.839 ns
     - 3.0 ns
   * - physical skew inside a lane
     - 0.15 ns
     - 0.096 ns
     - 0.15 ns
   * - physical skew at the top
     - 0.25 ns
     - 0.326 ns
     - 0.35 ns, every sink of both levels
   * - derates on the unshared tree
     - 0.18 ns
     - 0.185 ns
     - 0.19 ns
   * - skew, sum against 0.6 ns
     - 0.58 ns
     - 0.511 ns
     - 0.54 ns

The insertion budgets keep release 1.1's margin of 0.5 ns, and the skew
budgets leave 0.06 ns where release 1.1's left 0.02 ns.

Not run
-------

The flow and sign-off were not run again, and ``shift`` mode was not read,
since the limits apply to ``func`` only. The own check still prints its
budgets as 0.15 ns and 0.25 ns, since ``scripts/clock_tree.tcl`` is not
changed here. Its top figure enters each lane at its mean and is now judged
against 0.35 ns. The setup uncertainty of 0.4 ns that the flow adds before
the tree, which stands for the physical skew, is unchanged.

Release 1.2's chip
------------------

The session above, run on release run 9's sign-off netlists and SPEF (top
31), read the pad and input buffer at 0.191 ns, the trunk to the crossing at
0.717 ns, the crossing to the lane pins at 0.713 to 0.732 ns and the lanes'
latest sink at 1.224 ns, each inside its budget above; that chip's skew
(0.545 ns) and physical skew (0.361 ns) were over theirs, set by registers
that the tree hangs on inner nets. With the sign-off ECO stage moving those
to a leaf, release run 10's chip (top 32) reads insertion 2.866 ns, skew
0.513 ns and physical skew 0.326 ns in ``make signoff-clock-tree``, inside
every budget (anticosti_release_1_2.rst, sections Before run 10 and Run 10).
The session itself was not run on top 32.

Run 10's margins were below release 1.1's (0.634 ns of the insertion limit
against 0.661 ns, 0.087 ns of the skew limit against 0.089 ns). The tree
stage's balance chains of ``sg13g2_buf_4`` overshoot by up to half a stage,
and the earliest sink hung on a net whose buffers were full; the sign-off ECO
stage now sizes chain buffers on the latest sinks' paths and gives such a
register a buffer of its own (anticosti_release_1_2.rst, section Before run
11). Release run 11's chip (top 33) reads insertion 2.831 ns (0.669 ns of
margin), skew 0.421 ns (0.179 ns) and physical skew 0.232 ns in ``make
signoff-clock-tree``, inside every budget of the table and every margin of
release 1.1. The session above, run on release run 11's sign-off netlists and
the own check's joined SPEF (slow corner, ``func``, sign-off's derates),
reads::

  segment pad and input buffer  0.191
  segment trunk to the crossing 0.702 (0.893 at clock_trunk_4_18145/X)
  crossing to the lane pins    n     4  min 0.693  median 0.699  max 0.702  spread 0.009
  inside the lanes             n  9496  min 1.077  median 1.170  max 1.223  spread 0.145
  crossing to the top's sinks  n  4474  min 1.694  median 1.811  max 1.938  spread 0.244
  lane sinks from the pad      n  9496  min 2.663  median 2.758  max 2.818  spread 0.155
  top sinks from the pad       n  4474  min 2.587  median 2.704  max 2.831  spread 0.244
  all sinks from the pad       n 13970  min 2.587  median 2.750  max 2.831  spread 0.244

The crossing to the lane pins is back under release 1.1's (0.698 to 0.711
ns), and the physical skew (0.232 ns) is under the first table's 0.25 ns as
well; the lanes' latest sink (1.223 ns behind the pin) stays over the first
table's 1.2 ns and inside the 1.25 ns of the table above.
