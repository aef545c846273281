#!/bin/sh
# Writes the bad inputs of the floorplan check from the flow settings
set -e
cd "$(dirname "$0")/../.."

# Top signal layer met5, where the floorplan allows met4 only
sed -e 's/^export MAX_ROUTING_LAYER = met4$/export MAX_ROUTING_LAYER = met5/' flow/config.mk \
  > tests/cases/floorplan_top_met5.mk
grep -q '^export MAX_ROUTING_LAYER = met5$' tests/cases/floorplan_top_met5.mk
