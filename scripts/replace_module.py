"""Put the modules of one Verilog file into another, in place of those of the same name."""
import re
import sys


def modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: replace_module.py TARGET SOURCE")
    target, source = sys.argv[1:]
    with open(target) as handle:
        text = handle.read()
    with open(source) as handle:
        replacements = modules(handle.read())
    if not replacements:
        sys.exit(f"replace_module: no module in {source}")
    present = modules(text)
    for name, body in replacements.items():
        if name in present:
            text = text.replace(present[name], body)
        else:
            text = text.rstrip("\n") + "\n\n" + body + "\n"
    with open(target, "w") as handle:
        handle.write(text)
    print(f"replace_module: {', '.join(sorted(replacements))} taken from {source}")


if __name__ == "__main__":
    main()
