"""Statement-wise rewriting of a DEF's COMPONENTS and NETS, for the spare damages"""
import os
import re

SECTION = re.compile(r"^(COMPONENTS|NETS) (\d+) ;$")


def statements(path):
    """(section, name, text) of every statement, and None sections for the lines between"""
    section = None
    text = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section and stripped == f"END {section}":
                section = None
            elif section and (text or stripped.startswith("- ")):
                text += line
                if stripped.endswith(";"):
                    yield section, text.split()[1], text
                    text = ""
                continue
            elif SECTION.match(stripped):
                section = SECTION.match(stripped).group(1)
            yield None, None, line


def rewrite(path, change, added=None):
    """Each statement goes through change(section, name, text), which returns
    the new text or None to drop it. added maps a section to statements put
    at its end. The section counts follow."""
    added = added or {}
    kept = {"COMPONENTS": [], "NETS": []}
    lines = []
    for section, name, text in statements(path):
        if section is None:
            lines.append(text)
            if text.strip() in ("END COMPONENTS", "END NETS"):
                ending = text.split()[1]
                lines[-1:-1] = [item + "\n" for item in added.get(ending, [])]
                kept[ending] += added.get(ending, [])
            continue
        text = change(section, name, text)
        if text is not None:
            lines.append(text)
            kept[section].append(name)
    with open(path + ".new", "w") as target:
        for line in lines:
            match = SECTION.match(line.strip())
            target.write(f"{match.group(1)} {len(kept[match.group(1)])} ;\n" if match else line)
    os.replace(path + ".new", path)


def pin_pattern(component, pin):
    return re.compile(rf"\( {re.escape(component)} {re.escape(pin)} \) ?")
