placeholder netlist written for the hand-off check; the other views are missing on purpose
