# Take a nanosecond off the first rows of out_data[0]'s clock-to-output arc
# The rules run from the lowest whole nanosecond up, so that each row is changed once.
/pin("out_data\[0\]")/,/pin("out_data\[1\]")/s/^ values("2\.\([0-9]*\),2\./ values("1.\1,1./
/pin("out_data\[0\]")/,/pin("out_data\[1\]")/s/^ values("3\.\([0-9]*\),3\./ values("2.\1,2./
/pin("out_data\[0\]")/,/pin("out_data\[1\]")/s/^ values("4\.\([0-9]*\),4\./ values("3.\1,3./
