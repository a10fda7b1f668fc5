r19-release-1.2
===============

Release 1.2 puts the RAW_LINES and POISONED_LINES counters into release 1.1's routed layout by a functional ECO.

Start
-----

The ECO starts from release 1.1's routed database, which the flow rebuilds from this repository's release 1.1
sources (commit 72ab8a4, run r18-release-1.1). The start stage compares the rebuilt files with the digests below and
stops on a difference.

.. code-block:: text

    0632b5c08052fd93b111d546e5c259b757202bd2c99a042b64fc06579625b350  def  6_final.def
    0de640d23032689b0a4515f6504da20c549d0508d5de6b7760ef03e94bf30237  gds  6_final.gds

The DEF's digest is the SHA-256 of the file. A GDS stores the time at which it was written in its library and
structure headers, so two builds of the same layout never have the same SHA-256. The release 1.1 GDS built from a
clean clone of main at dab3ef1 had SHA-256 fcf2ca74f7cf407e8f8ac123def4e9f0bdb4e46aeaf780f4eecc6d93b2b8f0b4, and two
rebuilds here had d6db2931 and 91c9fd45 (first eight digits). The GDS digest above is therefore taken with the twelve
date words of each library and structure header set to zero. It was computed on two rebuilds, both of whose final DEFs
match the DEF digest above.
