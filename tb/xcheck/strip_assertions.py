"""Copy RTL files with their concurrent assertions removed, for simulators that cannot parse them."""
import pathlib
import re
import sys

PROPERTY = re.compile(r"^\s*property\b.*?^\s*endproperty\b[^\n]*\n", re.S | re.M)
CONCURRENT = re.compile(r"^\s*(\w+\s*:\s*)?(assert|assume|cover)\s+property\b", re.M)


def statement_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
        elif text[index] == ";" and depth == 0:
            return index + 1
    raise SystemExit(f"unterminated assertion at offset {start}")


def strip(text):
    text = PROPERTY.sub("", text)
    while True:
        match = CONCURRENT.search(text)
        if not match:
            return text
        text = text[:match.start()] + "\n" + text[statement_end(text, match.end()):]


def main():
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        (target / source.name).write_text(strip(source.read_text()))
        print(target / source.name)


if __name__ == "__main__":
    main()
