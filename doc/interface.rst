=======================
Kizomba-DPC interfaces
=======================

This manual gives what is seen at the ports and registers of both levels, fully enough to verify from.
Wherever two requests can meet on one address or resource, it states the outcome or that the order is free.

.. include:: interface/top.rst

.. include:: interface/partition.rst

.. include:: interface/partition_srs.rst
