# Flip the lowest I bit while the canceller is disabled
s/out_i <= saturate_data(difference_i);/out_i <= saturate_data(difference_i) ^ 24'(!enable);/
