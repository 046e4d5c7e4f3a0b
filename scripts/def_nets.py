"""Nets of a DEF, entry by entry."""

import re

NET_SECTIONS = ("NETS", "SPECIALNETS")
ENTRY_START = re.compile(r"^\s*-\s+(\S+)")


class Def:
    """A DEF as blocks of plain lines and net sections, in file order."""

    def __init__(self, path):
        self.path = path
        self.blocks = []
        section = None
        entries = None
        name = None
        with open(path) as channel:
            for line in channel:
                word = line.split(maxsplit=1)[0] if line.strip() else ""
                if section is None and word in NET_SECTIONS:
                    section = word
                    entries = {}
                    self.blocks.append((section, line, entries))
                    continue
                if section is not None:
                    if line.startswith("END " + section):
                        section = None
                        self.blocks.append(("text", [line]))
                        continue
                    start = ENTRY_START.match(line)
                    if start:
                        name = start.group(1)
                        if name in entries:
                            raise ValueError(f"{path}: net {name} appears twice in {section}")
                        entries[name] = [line]
                    elif name is not None:
                        entries[name].append(line)
                    continue
                if not self.blocks or self.blocks[-1][0] != "text":
                    self.blocks.append(("text", []))
                self.blocks[-1][1].append(line)

    def nets(self, section="NETS"):
        for block in self.blocks:
            if block[0] == section:
                return block[2]
        return {}

    def text_sections(self):
        """Plain sections by their first word (COMPONENTS, PINS, VIAS, ...), comments left out."""
        sections = {}
        current = "HEADER"
        for block in self.blocks:
            if block[0] != "text":
                continue
            for line in block[1]:
                if line.startswith("#"):
                    continue
                word = line.split(maxsplit=1)[0] if line.strip() else ""
                if word in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
                            "GROUPS", "FILLS", "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS"):
                    current = word
                sections.setdefault(current, []).append(line)
                if line.startswith("END " + current):
                    current = "HEADER"
        return sections

    def write(self, path):
        with open(path, "w") as channel:
            for block in self.blocks:
                if block[0] == "text":
                    channel.writelines(block[1])
                else:
                    channel.write(block[1])
                    for lines in block[2].values():
                        channel.writelines(lines)


def normalized(lines):
    return " ".join(" ".join(lines).split())


def connections(lines):
    """The pin list of a net entry, ahead of its first '+'."""
    return normalized(lines).split(" + ", 1)[0]


KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "DO", "BY", "STEP"}


def via_places(lines):
    """Each via that a net entry places, with its count (the elements of an array)."""
    words = normalized(lines).replace(";", " ").split()
    for index in range(1, len(words)):
        word = words[index]
        if words[index - 1] == ")" and word[0].isalpha() and word not in KEYWORDS:
            count = 1
            if words[index + 1:index + 2] == ["DO"]:
                count = int(words[index + 2]) * int(words[index + 4])
            yield word, count


def vias_used(lines):
    return {via for via, _ in via_places(lines)}


def read_names(path):
    with open(path) as channel:
        return [line.strip() for line in channel if line.strip()]
