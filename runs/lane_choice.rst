Lane count
==========

The first synthesis of the whole RTL, with the assembled microcode ROM, was
run at ``LANES`` = 4 and 2 (``make synth``, and the same script on a copy of
the top with the parameter changed). The SRAM area rests on the
typical-only macro view.

=====  ======  =========  ==============  ===========================
lanes  cells   registers  cell area um2   model cycles a squaring
=====  ======  =========  ==============  ===========================
2      48,148  8,529      6,732           6,569 (limit 4,000)
4      54,057  8,802      7,534           5,267 (limit 3,000)
=====  ======  =========  ==============  ===========================

The trial placement of the same RTL at four lanes held 57,070 instances
(``runs/trial_placement.rst``), so two lanes would come nearer the planned
50,000. The lane count stays at four all the same. The sign-off limits hold
the workload to 3,000 cycles a squaring, the bound that the specification
sets for four or more lanes, and at two lanes the model misses even the
4,000 cycles that two lanes are allowed. The two lanes that four adds cost
5,900 cells, and most of the excess over the plan's 40,000 logic cells
comes from the 8,800 registers instead.

The planned size is therefore corrected to about 58,000 placed instances at
four lanes. The cycle count itself is open. The model figures come from
``python3 model/cycle_budget.py`` (``runs/model_cycles.rst``).
