# Take a nanosecond off the first rows of out_data[0]'s clock-to-output arc
/pin("out_data\[0\]")/,/pin("out_data\[1\]")/s/^ values("3\.\([0-9]*\),3\./ values("2.\1,2./
