import dataclasses
import re

import pytest

import model.image
from model.image import build_image, parse_image
from model.networks import HEAD_CLASSIFY, Network, check_bounds, make_network


def three_layers():
    return make_network("rings", HEAD_CLASSIFY, 16, 8, [
        (3, 2, 32, True, 3),
        (1, 1, 32, True, 1),
        (1, 1, 8, False, None),
    ])


def with_bases(base, *ring_bases):
    layers = [dataclasses.replace(layer, ring_base=ring_base)
              for layer, ring_base in zip(base.layers, ring_bases)]
    return Network(base.name, base.head, tuple(layers) + base.layers[len(layers):])


def image_without_check(table, reference, monkeypatch):
    """Image of a table that the builder would refuse, built with its bound check off."""
    with monkeypatch.context() as patch:
        patch.setattr(model.image, "check_bounds", lambda network: None)
        return build_image(reference.random_parameters(table))


# SHARED BYTES

def overlapping_tables():
    base = three_layers()
    first, second = base.layers[0].ring_bytes, base.layers[1].ring_bytes
    assert (first, second) == (768, 256)
    return {
        "second_256_into_first": with_bases(base, 0, first - 256),
        "second_2_into_first": with_bases(base, 0, first - 2),
        "same_base": with_bases(base, 0, 0),
        "first_2_into_second": with_bases(base, second - 2, 0),
    }


@pytest.mark.parametrize("name", sorted(overlapping_tables()))
def test_overlapping_rings_refused_by_the_bound_check(name):
    table = overlapping_tables()[name]
    with pytest.raises(ValueError) as refusal:
        check_bounds(table)
    message = str(refusal.value)
    assert re.search(r"layer 1\b.*overlap.*layer 0\b", message), message


@pytest.mark.parametrize("name", sorted(overlapping_tables()))
def test_overlapping_rings_refused_by_the_image_parser(name, reference, monkeypatch):
    table = overlapping_tables()[name]
    image = image_without_check(table, reference, monkeypatch)
    with pytest.raises(ValueError) as refusal:
        parse_image(image)
    assert re.search(r"ring.*overlap", str(refusal.value)), str(refusal.value)


def test_overlapping_rings_refused_by_the_builder(reference):
    table = overlapping_tables()["second_256_into_first"]
    with pytest.raises(ValueError, match=r"overlap"):
        build_image(reference.random_parameters(table))


# RINGS THAT TOUCH

@pytest.mark.parametrize("order", ["in_layer_order", "reversed"])
def test_touching_rings_accepted(order, reference):
    base = three_layers()
    first, second = base.layers[0].ring_bytes, base.layers[1].ring_bytes
    table = with_bases(base, 0, first) if order == "in_layer_order" else with_bases(base, second, 0)
    check_bounds(table)
    parsed = parse_image(build_image(reference.random_parameters(table)))
    assert parsed.network.layers == table.layers


# THE LAST LAYER

@pytest.mark.parametrize("offset", [0, 256, 766])
def test_last_layer_base_inside_a_ring_accepted(offset, reference):
    base = three_layers()
    table = with_bases(base, 0, base.layers[0].ring_bytes, offset)
    assert table.layers[-1].last and table.layers[-1].ring_bytes == 0
    check_bounds(table)
    parsed = parse_image(build_image(reference.random_parameters(table)))
    assert parsed.network.layers == table.layers
