# Restart the spur phases at every release, the fault of case R6 of the design review
s/spur_phase_fine\[s\] <= spur_phase_fine\[s\] + {{6{spur_freq\[32\*s+31\]}}, spur_freq\[32\*s +: 32\]};/spur_phase_fine[s] <= restart ? 38'd0 : spur_phase_fine[s] + {{6{spur_freq[32*s+31]}}, spur_freq[32*s +: 32]};/
