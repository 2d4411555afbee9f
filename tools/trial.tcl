# Router trial hook

# Run a script in a trial that the router then takes back whole, wiring,
# parasitics and constraints included, and return the script's result
proc try_and_undo {script} {
  begin_trial
  set result [uplevel 1 $script]
  end_trial -undo
  return $result
}

# Options of the tree builder that copy clock gates, each copy driving a
# leaf cluster in place of a leaf buffer
proc gate_copy_options {} {
  return [list -clone_clock_gates]
}
