Runs
====

Every run that decided something, failed ones too. Setup slacks are in ns at
the slow corner in mode ``func`` up to skew-trial and in mode ``mbist``, which
also times every functional path, from test-mode-trial on, and hold is the worst hold slack over the
corners at the stage reached. Area is standard-cell area at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (um2)
     - Record
   * - trial-taps4
     - working tree before 276354f
     - detailed placement
     - -5.00
     - -220.85
     - -0.59
     - not routed
     - not run
     - 1,082,662
     - ``trial_taps4.rst``
   * - taps-synth
     - 276354f
     - synthesis, TAPS 3 to 6
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - see record
     - ``taps_synth.rst``
   * - trial-taps3
     - 539bf54
     - detailed placement
     - +0.17
     - 0.00
     - -0.55
     - not routed
     - not run
     - 1,023,405
     - ``trial_taps3.rst``
   * - first-pass
     - 21526aa (repair margins as noted)
     - GDS, whole sign-off run
     - -0.87 (sign-off), -0.30 (flow)
     - -43.72 (sign-off)
     - -0.012
     - 0
     - router 0; deck see record
     - 1,144,239
     - ``first_pass.rst``
   * - second-pass
     - c388fbd
     - GDS, sign-off without lock, function and project groups
     - -1.099 (sign-off), -0.557 (flow)
     - -62.46 (sign-off), -8.76 (flow)
     - met (sign-off)
     - 0
     - router 0; deck see record
     - 1,167,610
     - ``second_pass.rst``
   * - eco-trial
     - 9b6fee1 (ECO stage on the second pass)
     - ECO, routed and extracted
     - -1.312 (ECO extraction)
     - -152.0 (ECO extraction)
     - met
     - 0
     - router 0
     - not taken
     - ``eco_trial.rst``
   * - third-pass
     - 0ae52ac (layout), 2967b43 (sign-off)
     - GDS, make signoff from a clean checkout
     - +0.075 (sign-off, 275 nets without parasitics)
     - 0.00
     - -0.062
     - 0
     - routing 275 opens; deck see record
     - 1,179,754
     - ``third_pass.rst``
   * - eco-preroute
     - c84f95c (ECO stage on third-pass)
     - GDS, sign-off of timing, routing, LVS
     - +0.08 (flow); slack passes (sign-off)
     - 0.00
     - met (sign-off)
     - 0
     - routing and LVS pass; deck not run
     - see record
     - ``eco_preroute.rst``
   * - fourth-pass
     - 829e584 (53% outline)
     - GDS, sign-off without the extra DRC rules, own checks, views
     - +0.189
     - 0.00
     - +0.088
     - 0
     - main deck 0 markers
     - 1,151,886
     - ``fourth_pass.rst``
   * - clock-leaves
     - 7a7088d less its last tree step (fourth-pass from the tree)
     - GDS, sign-off without the extra DRC rules, own layout checks
     - +0.178
     - 0.00
     - +0.046
     - 0
     - main deck 0 markers
     - 1,206,518
     - ``clock_leaves.rst``
   * - fifth-pass
     - 8563dae, ``make signoff`` from a clean checkout
     - GDS, whole sign-off run, own checks, views
     - +0.055
     - 0.00
     - +0.083
     - 0
     - main deck 0 markers
     - 1,190,568
     - ``fifth_pass.rst``
   * - upper-nets-trial
     - dd1a9d6 with a trial step, tree stage alone
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - see record
     - ``upper_nets_trial.rst``
   * - sixth-pass
     - dd1a9d6, resumed at the ECO with the stages of 77d4e65
     - GDS, whole sign-off run, own checks, views
     - +0.099
     - 0.00
     - +0.062
     - 0
     - main deck 0 markers
     - 1,188,305
     - ``sixth_pass.rst``
   * - seventh-pass
     - 849dfbe to 9d861c8, ``make signoff`` from a clean checkout
     - GDS, whole sign-off run, own checks, views, record, release
     - +0.094
     - 0.00
     - +0.065
     - 0
     - main deck 0 markers
     - 1,188,697
     - ``seventh_pass.rst``
   * - power-baseline
     - 958b082 (layout of seventh-pass)
     - sign-off report only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_baseline.rst``
   * - tree-sizing
     - 4fd6130
     - global route and power stage, from release 1.0's placement
     - +0.079
     - 0.000
     - +0.093
     - see record
     - not run
     - see record
     - ``tree_sizing.rst``
   * - eighth-pass
     - e2edd57
     - sign-off, own checks (release 1.0 outline)
     - +0.168
     - 0.000
     - +0.052
     - 0
     - main deck 0 markers
     - 1,125,004
     - ``eighth_pass.rst``
   * - ninth-pass
     - 0e90233
     - make signoff, clean checkout, release 1.1 outline
     - +0.046
     - 0.000
     - +0.082
     - 0
     - main deck and extra rules 0 markers
     - 1,118,641
     - ``ninth_pass.rst``
   * - root-wires-trial
     - 9b496e0
     - global route, from run ninth-pass's placement
     - met
     - 0.000
     - met
     - 0
     - not run
     - see record
     - ``root_wires_trial.rst``
   * - hold-probe
     - 0e90233 (run ninth-pass's layout)
     - final database, in-memory removals
     - +0.046
     - 0.000
     - +0.082
     - 0
     - not run
     - see record
     - ``hold_probe.rst``
   * - tenth-pass
     - 9b496e0
     - make signoff, clean checkout; record and release runs
     - +0.097
     - 0.000
     - +0.075
     - 0
     - main deck and extra rules 0 markers
     - 1,118,750
     - ``tenth_pass.rst``
   * - eleventh-pass
     - b6bbe04 (tag release-1.1)
     - make signoff, clean checkout of the tag
     - +0.097
     - 0.000
     - +0.075
     - 0
     - main deck 0 markers
     - 1,118,750
     - ``eleventh_pass.rst``
   * - grade-baseline
     - 9b496e0 (run tenth-pass's databases), clk at 8.0 ns
     - tree stage and global route, timed again
     - -0.559 (tree), -1.038 (global route again)
     - -46.17, -175.84
     - not timed
     - 0
     - not run
     - see record
     - ``grade_baseline.rst``
   * - grade-place
     - 9228e8a and later, clk at 8.0 ns
     - global route, three variants
     - -0.788 (best)
     - -4.57
     - met
     - 0
     - not run
     - 1,145,652
     - ``grade_place.rst``
   * - tree-trials
     - 76a2d43 with the new tree stage, clk at 8.0 ns
     - global route, seven tree trials
     - -0.001
     - see record
     - met
     - 0
     - not run
     - see record
     - ``tree_trials.rst``
   * - decap-trial
     - run tenth-pass's global route, decap step of a103248
     - detailed route and ECO, with decap
     - see record
     - see record
     - see record
     - 0
     - Metal1 0 markers (M1.b clean), filled
     - 1,519.4 pF of decap
     - ``decap_trial.rst``
   * - twelfth-pass
     - a103248
     - make signoff, clean checkout
     - -0.234
     - -0.389
     - +0.075
     - 0
     - main deck 0 markers
     - 1,133,739
     - ``twelfth_pass.rst``
   * - skew-trial
     - a103248, ECO with a useful-skew block outside the flow
     - ECO on run twelfth-pass's inputs
     - -0.098
     - -0.150
     - met
     - 0
     - not run
     - see record
     - ``skew_trial.rst``
   * - test-mode-trial
     - cb68c6a RTL, 71e4fde constraints
     - global route
     - +0.10
     - 0.00
     - +0.15
     - 0
     - not routed
     - see record (52.98% of the L)
     - ``test_mode_trial.rst``
   * - floor-area-trial
     - 482f14c with 45dbaab's tree stage
     - global route
     - -0.370
     - -5.904
     - met
     - 0
     - not routed
     - see record (54.02% of the L)
     - ``floor_area_trial.rst``
   * - thirteenth-pass
     - 1e9dd7a
     - make signoff, clean checkout; stopped in detailed route
     - +0.10
     - 0.00
     - met
     - 0
     - not routed
     - see record (53.10% of the L)
     - ``thirteenth_pass.rst``
   * - fourteenth-pass
     - 0467535 to extraction, cc7a3d5 from the ECO on
     - make signoff, clean checkout; release 1.2
     - +0.170
     - 0.00
     - +0.093
     - 0
     - main deck 0 markers
     - 1,173,873
     - ``fourteenth_pass.rst``
   * - fifteenth-pass
     - ead4ab3 (flow), 84cc112 (sign-off)
     - make flow-layout and make signoff, clean checkouts; release 1.3
     - +0.082
     - 0.00
     - +0.073
     - 0
     - main deck 0 markers
     - 1,184,990
     - ``fifteenth_pass.rst``
   * - sixteenth-pass
     - 9782945 (flow), 8cd9685 (own checks)
     - make flow-layout and make signoff, working tree; release 1.4
     - +0.052
     - 0.00
     - +0.092
     - 0
     - main deck 0 markers; antenna check on the GDS 0 markers
     - 1,190,705
     - ``sixteenth_pass.rst``
   * - release-1.3-rebuild
     - 97f731f
     - make flow-gds, working tree, eight threads, for the antenna check
     - not timed
     - not timed
     - not timed
     - 0
     - antenna check on the GDS: 145 markers on 29 gates
     - see record
     - ``sixteenth_pass.rst``
