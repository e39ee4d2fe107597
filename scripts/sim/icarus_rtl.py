import argparse
import json
import re
import sys
from pathlib import Path

# Icarus 13 rejects two constructs of the RTL, so the four-state run reads a
# copy with each one rewritten into an equivalent form:
# - a localparam with more than one packed dimension becomes a variable
#   driven by a continuous assignment ("packed array parameters are not
#   supported yet")
# - a nonblocking copy of a whole unpacked array becomes a loop over its
#   elements ("the type of the variable doesn't match the context type")
PACKED_PARAMETER = re.compile(
    r"^(\s*)localparam\s+logic\s+((?:\[[^\]]+\]\s*){2,})(\w+)\s*=\s*(.*?);", re.M | re.S)
UNPACKED = re.compile(r"^\s*logic\b[^;=]*?\s(\w+)\s*\[(\d+)\]\s*;", re.M)
ARRAY_COPY = re.compile(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;", re.M)


def rewrite(name, text):
    notes = []

    def parameter(match):
        indent, dimensions, variable, value = match.groups()
        line = text.count("\n", 0, match.start()) + 1
        notes.append(f"{name}:{line}: packed array localparam {variable} as a variable")
        return f"{indent}logic {dimensions.strip()} {variable};\n{indent}assign {variable} = {value};"

    sizes = dict(UNPACKED.findall(text))

    def copy(match):
        indent, target, source = match.groups()
        if target not in sizes or sizes[target] != sizes.get(source):
            return match.group(0)
        line = text.count("\n", 0, match.start()) + 1
        notes.append(f"{name}:{line}: unpacked array copy {target} <= {source} as a loop")
        return (f"{indent}for (int element = 0; element < {sizes[target]}; element++) "
                f"{target}[element] <= {source}[element];")

    text = ARRAY_COPY.sub(copy, text)
    text = PACKED_PARAMETER.sub(parameter, text)
    return text, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.design).parent
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    listing = []
    for file in design["files"]:
        source = root / file
        if not source.is_file():
            print(f"RESET X FAIL: {file} is missing")
            sys.exit(1)
        text, notes = rewrite(source.name, source.read_text())
        for note in notes:
            print(note)
        (output / source.name).write_text(text)
        listing.append(str(output / source.name))
    (output / "files.f").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
