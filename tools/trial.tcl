# Router trial hook

# Run a script in a trial that the router then takes back whole, wiring,
# parasitics and constraints included, and return the script's result
proc try_and_undo {script} {
  begin_trial
  set result [uplevel 1 $script]
  end_trial -undo
  return $result
}
