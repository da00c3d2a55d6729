# Abstract whose supply pins lie on M8 instead of M9
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
/^  PIN VSS$/,/^  END VSS$/s/LAYER M9 ;/LAYER M8 ;/
