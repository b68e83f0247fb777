# Router's own extraction for the timer

# Extraction of release 1.0's flow, kept so that the slack-gap script can
# repeat it; the flow now runs OpenROAD's extractor instead.
proc router_extraction {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
