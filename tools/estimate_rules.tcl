# Estimates of the top from the extraction rules, by laypnr's forecast model.
# Its wire estimates otherwise price every clock net at one generic layer, so
# the trunk on TopMetal1 and the arms on Metal5 read 0.25 ns late at the taps.
set_estimate_model forecast
set_extraction_rules_file $::env(EXTRACTION_RULES)
