import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # one flat module, as the layout tool writes it
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None or len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"{arguments.netlist}: expected exactly one module")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in names]
    if missing:
        sys.exit(f"{arguments.netlist}: no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port's declaration becomes a wire, so that its driver stays and drives nothing outside
    for port in arguments.port:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {port} is not declared as an output")

    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
