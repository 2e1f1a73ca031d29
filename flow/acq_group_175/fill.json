../acq_group/fill.json