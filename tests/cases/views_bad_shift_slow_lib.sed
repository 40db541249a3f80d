# Take a nanosecond off every delay of scan_out[0]'s clock-to-output arcs
# The lowest integer part is lowered first, and each substitution acts once on a line, so no
# value loses more than a nanosecond. Values under a nanosecond are left as they are.
/^    pin("scan_out\[0\]") {$/,/^    }$/{
  /cell_\(rise\|fall\)(/,/}/{
    s/\([",]\)1\./\10./g
    s/\([",]\)2\./\11./g
    s/\([",]\)3\./\12./g
    s/\([",]\)4\./\13./g
    s/\([",]\)5\./\14./g
    s/\([",]\)6\./\15./g
    s/\([",]\)7\./\16./g
    s/\([",]\)8\./\17./g
    s/\([",]\)9\./\18./g
  }
}
