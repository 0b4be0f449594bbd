# Replaced cells into the ECO's frozen table

import re
import sys

names_path, toml_path = sys.argv[1], sys.argv[2]
with open(names_path) as file:
    names = sorted({line.split()[0] for line in file if line.strip()})
with open(toml_path) as file:
    text = file.read()

# Rewrite only the except list of the [frozen] table
frozen = text.index("[frozen]")
match = re.compile(r"^except = \[.*?^\]", re.S | re.M).search(text, frozen)
if match is None:
    sys.exit(f"frozen except: no except list under [frozen] in {toml_path}")
# Escape backslashes and quotes, which TOML strings would read as escapes
listed = "".join('  "{}",\n'.format(name.replace("\\", "\\\\").replace('"', '\\"')) for name in names)
text = text[:match.start()] + "except = [\n" + listed + "]" + text[match.end():]
with open(toml_path, "w") as file:
    file.write(text)
print(f"frozen except: {len(names)} replaced cells written to {toml_path}")
