r21: the block's ports timed through its Liberty model, a first probe
======================================================================

Not finished. ``scripts/model_ports.py`` times the ports of the block through one of its committed Liberty models (``views/merganser_oeq_wide_SS.lib``, from r19's release build) in an OpenSTA session of its own: a top netlist with one instance of the model's cell, the mode's clocks on the top's ports, and each port's budget from the block's constraints, counted from the clock arrival at the reference register that sign-off measured in the block. It compares the worst setup and hold slack of each port group with the block's own sign-off. The first run, in wide mode at SS, printed::

   wide SS
     obs_data, obs_valid          setup model    237.8 block    254.8 diff  -17.0   hold model    524.6 block     73.8 diff +450.8
     tx_in_data, tx_in_valid      setup model   -124.4 block    111.6 diff -236.0   hold model    490.7 block     60.2 diff +430.4
     tx_out_data, tx_out_valid    setup model   -112.8 block    177.4 diff -290.2   hold model    504.1 block     92.4 diff +411.7
     res_data, res_valid          setup model   -201.1 block    109.4 diff -310.5   hold model    857.1 block    151.9 diff +705.2
     fabric inputs                setup model   -150.4 block     16.4 diff -166.8   hold model    476.1 block     74.6 diff +401.5
     fabric outputs               setup model    287.2 block    513.6 diff -226.4   hold model    460.9 block     87.8 diff +373.1
     scan_in                      setup model none block None   hold model none block None
     scan_out                     setup model   1261.6 block    250.5 diff +1011.1   hold model    488.2 block     91.5 diff +396.7

The model and the block differ by 17 to 1,011 ps, so this comparison does not yet say anything about the models. The path report of one input (``fab_in_data[0]``) shows why it cannot yet: the timer takes the model's clock tree path off the capture clock (``macro clock tree delay -298.71`` for setup, ``-350.39`` for hold) where the block's registers see that insertion added, and with propagated clocks in the top the result is the same. Whether the model's setup and hold values already hold the insertion, and so how a top must give the budgets, was not traced. Until it is, the committed Liberty models are checked only as equal to the rebuilt ones (r19), and the table that compares them with the block stays open, as do the other modes and corners, which were not run.
