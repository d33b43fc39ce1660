The table below is filled by ``scripts/pin_order.py`` from revision B's database, which does not exist yet.
Until then it holds no measured position.

.. csv-table:: Revision B, DAC output, north edge (to be filled from revision B's database)
   :header: "Order", "Pin", "Direction", "x (um)", "y (um)", "Layer"
   :widths: 8, 20, 12, 14, 14, 12

   "(to be filled from revision B's database)", "``dac_iq[31:0]``, ``dac_valid``", output, "(to be filled from revision B's database)", "(to be filled from revision B's database)", "(to be filled from revision B's database)"
