#!/usr/bin/env bash
# The synthesis, layout, simulation and equivalence tools that the flow calls
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "check_tools: $command is not installed"
    status=1
  fi
done
exit $status
