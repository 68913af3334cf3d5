#!/usr/bin/env bash
# The four tools behind synthesis, layout, simulation and equivalence must be on PATH.
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
