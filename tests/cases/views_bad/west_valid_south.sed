# deliberate bad input: west_valid moved from the west edge to the south edge, on Metal2
/^  PIN west_valid$/,/^  END west_valid$/{
  s/LAYER Metal3 ;/LAYER Metal2 ;/
  s/RECT .*/RECT  1400.02 0 1400.22 0.72 ;/
}
