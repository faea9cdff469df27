# header and name map
/^\*D_NET/ {nets = 1; net = 1; port = 0; count = 0}
!nets {print; next}
!net {next}

# nets of input ports, pins only
/^\*P / && $3 == "I" {port = 1}
/^\*[A-Z]/ {section = $1}
/^\*D_NET/ {$3 = 0}
(section == "*CAP" || section == "*RES") && /^[0-9]/ {$NF = 0}
{lines[++count] = $0}

/^\*END/ {
    if (port) {
        for (i = 1; i <= count; i++) print lines[i]
        print ""
        ports++
    }
    net = 0
}

END {
    if (!ports) {
        print "early_input_nets.awk: no net of an input port in " FILENAME > "/dev/stderr"
        exit 1
    }
}
