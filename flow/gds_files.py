"""GDS files and the kit's KLayout layer names, as the project's mask checks read them."""

import os
import re
import xml.etree.ElementTree as ElementTree


class GdsError(Exception):
    """A file that the check needs is missing or cannot be read."""


def read_layer_map(path):
    """(layer, datatype) to (name, purpose) from the kit's KLayout layer properties."""
    if not os.path.isfile(path):
        raise GdsError(f"missing layer map {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise GdsError(f"cannot read layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and words:
            names[int(source.group(1)), int(source.group(2))] = (words[0], " ".join(words[1:]))
    if not names:
        raise GdsError(f"no named layers in {path}")
    return names


def read_layout(db, path, top_name):
    """The layout of a GDS file, which must hold the named top cell."""
    if not os.path.isfile(path):
        raise GdsError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {error}")
    if layout.cell(top_name) is None:
        raise GdsError(f"{path} has no cell {top_name}")
    return layout
