import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
text = header + text[header_end:]
text = re.sub(r"^(\s*)output\s+(\[5:0\]\s*)?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
# bond pads are layout only and have no logic
text = re.sub(r"^\s*bondpad_70x70\s.*;\n", "", text, flags=re.M)

# functional mode: scan enable held low behind its pad, scan outputs compared on neither side
enable = re.search(r"\\u_pad_scan_en\.u_cell\s+\(\s*\.p2c\(((?:\\\S+ )|[^)\s]+)\s*\)", text)
if not enable:
    sys.exit("scan_edit: no scan enable pad in the netlist")
text = text[:enable.start(1)] + text[enable.end(1):]
text = re.sub(r"\nendmodule\s*$", "\n assign %s = 1'b0;\nendmodule\n" % enable.group(1).strip(), text)


def tie_output(match):
    return re.sub(r"\.c2p\(((?:\\\S+ )|[^)\s]+)\s*\)", ".c2p(1'b0)", match.group(0))


text, outputs = re.subn(r"\\u_pad_scan_out_\d\.u_cell\s+\(.*?\);", tie_output, text, flags=re.S)
if outputs != 6:
    sys.exit("scan_edit: %d scan output pads found, 6 expected" % outputs)
sys.stdout.write(text)
