# Wires added to the RTL for the ECO probes drive nothing, so they are kept through the first clean-up.
setattr -set keep 1 */w:eco_probe_*
