Release 1.1: clock tree rebuilt
===============================

Release 1.0 baseline power
--------------------------

Release 1.1 rebuilds the block's clock tree, and the new tree must draw less
than release 1.0's. The baseline is the power of run ``release`` (release
1.0, commit 31cffea) at TT on sign-off's workload, split by group with our
own ``make power-groups``. It reads the layout that sign-off exported, the
TT parasitics and activity of sign-off's power step in that run, the kit's
TT Liberty with the SRAMs' typical views, and the functional constraints::

    make power-groups \
      POWER_ODB=/var/cache/bothwell-release/signoff/bothwell_md/layout/final.odb \
      POWER_SPEF=/var/cache/bothwell-release/signoff/bothwell_md/parasitics/TT.spef \
      POWER_ACTIVITY=/var/cache/bothwell-release/signoff/bothwell_md/activity/activity.tcl

.. list-table:: Release 1.0 at TT, workload ``test=workload`` (mW)
   :header-rows: 1

   * - group
     - instances
     - internal
     - switching
     - leakage
     - total
   * - clock network
     - 2,262
     - 4.264
     - 3.495
     - 0.072
     - **7.831**
   * - of which tree buffers and inverters
     - 1,609
     - 3.908
     - 3.474
     - 0.069
     - 7.451
   * - of which dummy loads
     - 454
     - 0.255
     - 0.000
     - 0.003
     - 0.258
   * - of which clock gates
     - 199
     - 0.100
     - 0.021
     - 0.001
     - 0.122
   * - registers
     - 8,360
     - 7.289
     - 0.847
     - 0.023
     - 8.159
   * - combinational logic
     - 73,245
     - 4.788
     - 8.340
     - 0.051
     - 13.178
   * - SRAMs, Liberty (estimate)
     - 10
     - 30.279
     - 0.000
     - 1.289
     - 31.568
   * - SRAMs, fixed per instance (estimate)
     - 10
     -
     -
     -
     - 19.000
   * - total
     -
     - 46.619
     - 12.682
     - 1.435
     - 79.737

The clock network row is OpenSTA's Clock group, which holds every instance
whose outputs all lie in the clock network. The check forms its own groups
and requires their sums to equal the timer's, which confirms the
membership. The 199 clock gates (ICGx1) are in it, and so are the 454
inverters that the tree builder hung on the tree as dummy loads
(``clkload*``, output open). A net's switching power is booked
at its driver, so the tree's wires count here too. The one exception is the
``clk`` port's own net, which is driven from outside and counted in no
group. The internal power of the flops' clock pins stays in registers, and
that of the SRAMs' clock pins in SRAMs. The figure for the new tree to beat
is therefore 7.831 mW, of which 7.451 mW are the tree's buffers and wires.

The SRAM rows rest on the typical-only fakeram views and on the fixed
3.0 mW per 256x128 and 0.8 mW per 256x32 that the sign-off limits add to
each instance (the requirements' figures for IR analysis), so they are
estimates. Some lines of ``build/checks/power_groups.txt``::

    nets: 84822, 1810 of them in the clock network; 0 get no workload activity, 0 of them in the clock network
      activity that the timer used at the drivers: 83507 user, 515 clock, 800 unknown
      no activity in the timer: 640 fakeram_256x128/rd_out[*], 160 fakeram7_256x32/rd_out[*]
    total                             79.737    80.383    -0.80%
    clock network                      7.831     7.838    -0.08%
    PASS power: total 79.74 mW, -0.80% from sign-off's 80.38 mW (limit 1%), 0 of 84822 nets without workload activity

Our total is 0.80% under sign-off's 80.38 mW, within the check's 1%. Most
of the gap is on the 800 SRAM read-data nets. The kit's SRAM views time
``rd_out`` as a ``rising_edge`` arc from ``clk`` with no sequential model,
and OpenSTA then drops the workload's activity on those nets and on their
loads' pins. Sign-off's power step reads the SRAM views with that arc made
combinational. An OpenROAD session on the same layout, parasitics and
activity, with sign-off's SRAM views and port loads in place of ours and no
clocks defined (a trial, not kept), gave 61.379 mW before the fixed SRAM
power against sign-off's 61.383 mW. The gap is therefore the activity of
those nets, 0.47 mW of switching and most of the 0.17 mW of internal power.
The clock network differs by 0.08% only. The 515 drivers of the ungated
tree take two transitions per constraint period (888.8 ps) from the timer
in place of the workload's 888.0 ps.

``make power-groups-bad`` fails as it must on both of its inputs. Activity
written with ``/`` between instances and pins reaches only the ports
(``FAIL power: 100.0% of the nets get no workload activity``, ``1808 clock
nets get no workload activity``, total +35.04%), and an entry without its
duty stops the check at that line. An SPEF of another corner would not
serve as a bad input, because sign-off extracts every corner with the kit's
one set of RC rules and the SS, TT and FF SPEF files of run ``release`` are
identical. Glitch power is not counted,
since sign-off's activity comes from a simulation without cell delays, and
the shift mode was not measured.
